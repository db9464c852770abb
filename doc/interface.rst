=====================================
Dickcissel-ESCH Interface Description
=====================================

Dickcissel-ESCH (`esch_top`) selects, in every core cycle, the consumer that
receives the event at the head of its ingress FIFO. This document specifies
what is seen at the ports and registers of `esch_top` and at the ports of the
hardened partition `esch_part`, fully enough to verify the block from them.
All numbers are given for the build size of 192 consumers per partition
(`CONSUMERS` = 192, 768 consumers in all).

1 Clocks and Resets
===================

The three clocks are mutually asynchronous. Two periods of `clk_apb` must be
longer than three periods of `clk_core`, and `clk_fabric` needs no relation to
either. The functional periods give 10.00 ns against 3.75 ns. With each of the
two clocks 14% off its rated frequency in the unfavourable direction
(`clk_apb` at 4.30 ns, `clk_core` at 1.425 ns) they give 8.60 ns against
4.28 ns. Each reset is an asynchronous, active-low input that is synchronized
by two flip-flops in its own domain, so a reset is seen by the logic two to
three cycles of its clock after the port changes, in both directions.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Reset
     - Domain contents
   * - `clk_core`
     - 1.25 ns
     - 10 ns
     - `rst_core_n`
     - partitions, FIFO, pick, pools, grant, completion router, core side of the registers
   * - `clk_fabric`
     - 1.00 ns
     - 10 ns
     - `rst_fabric_n`
     - packet bus pipeline
   * - `clk_apb`
     - 5.00 ns
     - 10 ns
     - `rst_apb_n`
     - APB slave and its registers

1.1 Reset of One Domain Alone
-----------------------------

The following table lists what each reset does when it is asserted while the
other two domains keep running.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Ports while in reset
     - State after reset
   * - `rst_core_n`
     - `ev_ready`, `cpl_ready` and `gnt_valid` are 0. APB accesses to
       core-domain registers complete with `apb_pslverr` = 1 and
       `apb_prdata` = 0.
     - FIFO empty, grant buffer empty, return queues empty, no sweep running,
       every eligible bit, headroom class, credits-positive bit and pending
       bit 0, every pool open flag 0 (closed), counters 0. Consumer words and
       pool balances are held in SRAM and are not cleared; software must
       write every consumer word and pool half that it uses before it sets an
       eligible bit.
   * - `rst_fabric_n`
     - `bus_out` is all zeros from the third fabric cycle after the port falls.
       After the reset ends, the sideband bits follow `bus_in` again, and the
       data bits stay zero until the first word with bit 512 set leaves.
     - Both bus stages cleared.
   * - `rst_apb_n`
     - `apb_pready` is 0 and `apb_pslverr` 0.
     - APB registers cleared. An indirect access that was in flight in the
       core domain completes there and its result is discarded. An access
       whose request the reset withdraws before the core domain has taken it
       is performed as written or not performed at all.

A consumer's class and credits-positive bit stay 0 after a core reset until
its bank next writes the word, by a debit, a return, a sweep, a word write or
a flags write. A word read writes nothing, so a flags read after a core reset
shows both at 0 even where the credits in the word are above 0.

A transfer at the edge at which the logic first acts on a reset is the last
one before it. An event or completion taken there is cleared with the domain's
state. The first transfer in the first cycle after a reset ends is handled as
any other. `ev_ready` and `cpl_ready` rise in the second core cycle after the
synchronized reset is released. The first APB access after `rst_apb_n` rises
is served normally, also when its setup phase falls into the reset
synchronizer's delay. The slave then takes up the access from its access phase
alone, and an answer to the access that the reset cut is never given to a
later access. A core register access that follows a reset which withdrew a
request holds `apb_pready` at 0 for at least four `clk_apb` cycles after the
withdrawal, and until the core part of the withdrawn access is done. It then
receives its own answer. The same holds after a core reset that the APB side
sees while a request is out. The first bus word after `rst_fabric_n` rises
leaves with the normal latency.

1.2 Clock Gating
----------------

Every clock gate passes its clock while the reset of its domain is asserted,
so that the synchronous resets behind it act, with one exception. The gate of
the register response in the core domain passes its clock in a core reset
only from the second core cycle after the core domain sees the APB request
low, because the APB side can take the response until then. While the
request stays high, it passes no clock for the whole of the core reset. A
gate is closed while its unit is idle, and the whole block is idle when no
valid is raised on `ev`, `cpl` and `gnt`, no APB access is in progress, no
sweep runs, `test_mode` is 0 and `bus_in` carries no word with bit 512 set. A
gated clock rises only on a rising edge of its own clock.

2 Top-Level Ports
=================

Every functional input and output is registered next to its port, except that
`apb_pready` is its register masked by the registered `apb_psel` and
`apb_penable` in one AND gate. The budget is the share of the cycle that is
outside the block, counted from the mean clock arrival at the port registers,
and applies to inputs and outputs alike.

.. list-table:: Ports of `esch_top`
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - `clk_core`, `clk_fabric`, `clk_apb`
     - in
     - 1
     - --
     - --
     - clocks
   * - `rst_core_n`, `rst_fabric_n`, `rst_apb_n`
     - in
     - 1
     - async
     - --
     - resets, active low
   * - `ev_valid`, `ev_ready`
     - in, out
     - 1
     - `clk_core`
     - 560 ps
     - ingress event handshake
   * - `ev_data`
     - in
     - 128
     - `clk_core`
     - 560 ps
     - event; bits [11:0] are its cost, unsigned
   * - `cpl_valid`, `cpl_ready`
     - in, out
     - 1
     - `clk_core`
     - 625 ps
     - completion handshake
   * - `cpl_consumer`
     - in
     - 10
     - `clk_core`
     - 625 ps
     - consumer that completed
   * - `cpl_credits`
     - in
     - 16
     - `clk_core`
     - 625 ps
     - credits returned, unsigned
   * - `gnt_valid`, `gnt_ready`
     - out, in
     - 1
     - `clk_core`
     - 680 ps
     - grant handshake
   * - `gnt_event`
     - out
     - 128
     - `clk_core`
     - 680 ps
     - the granted event, unchanged
   * - `gnt_consumer`
     - out
     - 10
     - `clk_core`
     - 680 ps
     - consumer that receives the event
   * - `bus_in`
     - in
     - 576
     - `clk_fabric`
     - 400 ps
     - packet bus from the north: data [511:0], sideband [575:512]
   * - `bus_out`
     - out
     - 576
     - `clk_fabric`
     - 400 ps
     - packet bus to the south
   * - `apb_psel`, `apb_penable`, `apb_pwrite`
     - in
     - 1
     - `clk_apb`
     - 2.5 ns
     - APB3 control
   * - `apb_paddr`
     - in
     - 16
     - `clk_apb`
     - 2.5 ns
     - byte address
   * - `apb_pwdata`, `apb_prdata`
     - in, out
     - 32
     - `clk_apb`
     - 2.5 ns
     - APB3 data
   * - `apb_pready`, `apb_pslverr`
     - out
     - 1
     - `clk_apb`
     - 2.5 ns
     - APB3 response
   * - `scan_en`, `test_mode`
     - in
     - 1
     - --
     - --
     - scan shift enable, test mode (memory bypass); 0 in functional use
   * - `scan_in`, `scan_out`
     - in, out
     - 24
     - per chain
     - --
     - scan chains (section 7); `scan_out` is 0 in the RTL

A consumer number is `{partition, index}`: bits [9:8] select `u_part0` to
`u_part3` and bits [7:0] are the index inside the partition, 0 to 191. Numbers
whose index is 192 to 255 do not exist. The tenant group of a consumer is its
core, bits [9:4], so a group holds 16 consecutive consumers. A partition has
12 groups and the block 48. Group numbers whose bits [3:0] are 12 to 15 do not
exist.

2.1 Handshakes
--------------

A transfer takes place at a rising clock edge at which both valid and ready
are 1. A valid, once raised, is held with its data until the transfer. A ready
can rise and fall at any time.

2.2 Events, Grants and Completions
----------------------------------

Accepted events enter the ingress FIFO, which holds 512 events counted at the
port. Events in the port register, the write buffer and the read prefetch
count against that capacity, and `ev_ready` is 0 while 512 events are held.
Events are granted in the order in which they were accepted, each exactly
once, with `gnt_event` equal to `ev_data`. An event accepted at edge n is
loaded into the grant register at edge n + 4 at the earliest, or at edge n + 5
when its FIFO write meets a FIFO read on the same macro.

A consumer is a candidate when all of the following hold:

- its eligible bit is 1,
- its headroom class is above 0,
- it has no debit in flight (it is not pending),
- its tenant group is open.

The grant pairs the FIFO head with the best candidate of the whole block.
Each partition offers its own best candidate in the order of section 8.2. A
partition withholds its offer in some cycles in which one of its returns is
late (section 8.1), and the pick then chooses among the other offers. The
pick takes the offer with the highest headroom class whose group is open, and
equal classes go by a rank of the partitions. The partition just granted gets
the lowest rank, and the one after it (in the order `u_part0` to `u_part3`,
wrapping) the highest. After reset `u_part0` ranks highest. Every granted
consumer had class above 0 when it was picked. A grant debits the event's cost
from the consumer's deficit and credits, and from one half of its group's
pool.

Each accepted completion adds `cpl_credits` to the consumer's credits and to
one half of its group's pool. Completions need not match grants. A completion
for a consumer that does not exist is accepted, counted in `CPL_COUNT` and
dropped, and it credits no consumer and no pool.

Throughput is one grant and one completion per core cycle, sustained, as long
as the following hold:

- the FIFO is not empty and `gnt_ready` and `cpl_valid` are 1,
- at least seven candidates exist in the block, wherever they lie,
- no bank of a partition carries more than half of the grants, since every
  grant brings a debit and, later, a return to its consumer's bank,
- no sweep is running and no configuration access has waited 16 cycles.

Where the candidates sit in one partition and lean on one of its banks, the
rate can fall short by a grant now and then, as the Dickcissel-ESCH Design
Specification, section 3.3, states.

A consumer is offered again at the earliest seven cycles after it was picked,
so a consumer granted at edge n is never granted again before edge n + 7.
Traffic confined to consumers of one bank (the same `index` mod 3 in one
partition) runs at half the grant rate at most, because every return to that
bank must wait for a cycle without a debit. The grant rate of such traffic is
50% at best when completions follow grants (46% with every completion ten
cycles after its grant) and 36% when a completion is offered in every cycle.
Section 8.1 bounds a return's wait in its partition. A completion reaches its
consumer's leaf at the earliest 6 core cycles after its accepting edge. No
upper bound is derived for the whole path.

3 Consumer State
================

Every consumer has a 64-bit word in its partition's banks and a few flags in
flip-flops.

.. list-table:: Consumer word
   :header-rows: 1

   * - Bits
     - Field
     - Type
     - Description
   * - [23:0]
     - deficit
     - signed 24-bit
     - work the consumer may still receive in this round
   * - [39:24]
     - credits
     - signed 16-bit
     - work the consumer may still accept, returned by completions
   * - [47:40]
     - weight
     - unsigned 8-bit
     - share of the consumer
   * - [63:48]
     - quantum
     - unsigned 16-bit
     - deficit added per sweep and unit of weight

.. list-table:: Consumer flags
   :header-rows: 1

   * - Flag
     - Written by
     - Description
   * - eligible
     - software
     - the consumer takes events
   * - class
     - hardware
     - headroom class, 0 to 15
   * - pending
     - hardware
     - a debit is in flight
   * - credits-positive
     - hardware
     - credits above 0 in the word as the bank last wrote it, 0 after a core
       reset until then

3.1 Headroom Class
------------------

Let m be the smaller of the deficit and the credits (both signed). The class is
0 when m is 0 or negative. Otherwise it is the bit length of m, the position of
its highest 1 bit counted from 1, which is 1 to 15 because m is at most
32,767. The class is recomputed from the word whenever the word is written.

3.2 Updates
-----------

All arithmetic saturates at the limits of the field.

.. list-table:: Updates of a consumer word
   :header-rows: 1

   * - Event
     - Deficit
     - Credits
   * - debit of cost c (0 to 4,095)
     - deficit - c, at least -8,388,608
     - credits - c, at least -32,768
   * - return of r (0 to 65,535)
     - unchanged
     - credits + r, at most 32,767
   * - sweep
     - the larger of the deficit and min(deficit + weight x quantum, cap)
     - unchanged
   * - configuration write
     - the written field, where selected
     - the written field, where selected

The sweep cap is twice weight x quantum, and at most 8,388,607. A consumer
whose deficit is already above the cap keeps it. Credits are signed, so a
grant may take them below zero; the consumer then has class 0 until
completions bring them back above 0. The largest credit value that software
should write is 32,767.

3.3 Sweep
---------

The block adds quanta to every consumer when no consumer has headroom. A sweep
starts when all of the following hold in every partition at once:

- no eligible consumer of an open group has class above 0,
- no consumer is pending and no debit is in flight,
- no sweep is running,

and at least one eligible consumer of an open group, in any partition, has
credits above 0. All four partitions then sweep together. Each partition
visits every consumer once, on bank cycles that debits and returns leave free.
A sweep takes at least 3 core cycles per bank entry, about 196 cycles for the
64 entries of a bank. Under traffic a sweep takes longer, because debits,
returns and aged configuration accesses go first at its bank. Its length has
no upper bound. With no eligible consumer, or with the credits of every
eligible consumer exhausted, no sweep starts, so deficits do not grow while
consumers are slow.

The pick drives `sweep_start` from a register, one cycle after the `sweep_`
reports that allow it. After each pulse the pick ignores the reports for 8
cycles, so pulses are at least 9 cycles apart. `SWEEP_COUNT` counts the
pulses.

4 Tenant Pools
==============

Each of the 48 tenant groups has a pool, kept as two halves of signed 32-bit
balance, half 0 and half 1. The group's balance is the sum of its halves. A
half is open when its balance is above 0, and a group is open when either half
is open.

- A grant debits the event's cost from half 0 of the consumer's group if half
  0 is open, else from half 1 if half 1 is open. The half is chosen with the
  open flags of the cycle after the pick. A grant that finds both halves
  closed was picked on a stale flag, and it debits the half that was open at
  the pick, half 0 if both were.
- A completion credits `cpl_credits` to half 0, unless a grant in the same
  cycle uses half 0's bank, in which case it credits half 1. Balances saturate
  at 2,147,483,647.
- The open flags follow each debit or credit with a latency of three cycles:
  a grant picked at edge n changes the flag at edge n + 2. A half is
  therefore debited at most three times after it was last seen open, and its
  balance never falls below 1 - 3 x 4,095 = -12,284 for any sequence of
  grants and completions. A write of a value v is followed by at most two
  debits taken on the flags from before the write, so a half that is written
  while its group is granted can reach v - 8,190 where that is lower. Debits
  saturate at -2,147,483,648.

While both halves stay at -12,284 or above, the debits less the credits of a
group since its halves were last written never exceed the sum of the two
written values by more than 2 x 12,284 = 24,568.

A pool read sets its half's open flag from the balance, as a debit or a
credit does. A candidate whose group closes while it is offered is not granted
once the flag shows the group closed.

5 Packet Bus
============

The packet bus crosses the block from `bus_in` to `bus_out` in two fabric
cycles. Bit 512, the lowest sideband bit, is the valid flag of the data bits.

- Bits [575:512] are passed every cycle: `bus_out[575:512]` equals
  `bus_in[575:512]` two fabric cycles earlier.
- Bits [511:0] of a word are passed when bit 512 of that word is 1:
  `bus_out[511:0]` equals the data of the newest word with bit 512 set that
  entered at least two cycles earlier. While bit 512 is 0, the data bits of
  `bus_out` hold the last valid data and are not to be used.

6 Registers
===========

The registers are reached over APB3 with 32-bit words at byte addresses.
Registers marked APB answer in 3 `clk_apb` cycles, with one wait state.
Registers marked core are read or acted on in the core domain, and their
access holds `apb_pready` low until the core domain has answered. The
following rules hold for every register:

- an access to an address that is not listed or not word-aligned completes
  with `apb_pslverr` = 1,
- a write to a read-only register is ignored and completes without error,
- `apb_prdata` is 0 on writes and on errors.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - `ID`
     - RO
     - APB
     - 0x4553_4348
   * - 0x004
     - `STATUS`
     - RO
     - APB
     - bit 0: the core domain is in reset; other bits read 0
   * - 0x010
     - `IND_ADDR`
     - RW
     - APB
     - bits [9:0]: consumer number, or bits [5:0] group number for a pool
       access; bit 12: pool half; other bits read 0
   * - 0x014
     - `IND_CTRL`
     - WO
     - core
     - writing starts an indirect access (section 6.1); reads return 0 and
       make no core access
   * - 0x018
     - `IND_WDATA_LO`
     - RW
     - APB
     - write data, bits [31:0]
   * - 0x01C
     - `IND_WDATA_HI`
     - RW
     - APB
     - write data, bits [63:32]
   * - 0x020
     - `IND_RDATA_LO`
     - RO
     - APB
     - read data of the last indirect access, bits [31:0]
   * - 0x024
     - `IND_RDATA_HI`
     - RO
     - APB
     - read data of the last indirect access, bits [63:32]
   * - 0x030
     - `GRANT_COUNT`
     - RO
     - core
     - transfers on `gnt_*` since reset, 32-bit, wraps
   * - 0x034
     - `CPL_COUNT`
     - RO
     - core
     - transfers on `cpl_*` since reset, 32-bit, wraps
   * - 0x038
     - `SWEEP_COUNT`
     - RO
     - core
     - `sweep_start` pulses since reset, 32-bit, wraps

Each counter is updated one cycle after the transfer or pulse that it counts.

6.1 Indirect Access
-------------------

A write to `IND_CTRL` performs one access to consumer or pool state with the
address in `IND_ADDR` and the data in `IND_WDATA_HI` and `IND_WDATA_LO`. The
write completes when the access is done, and `IND_RDATA_HI` and `IND_RDATA_LO`
then hold its result. They change only on an indirect access that completes
without error. A write to `IND_CTRL` completes with `apb_pslverr` = 1 and
makes no core access when its target is 3, when a consumer target addresses
a consumer that does not exist, or when a pool target addresses a group that
does not exist.

.. list-table:: `IND_CTRL`
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [1:0]
     - target
     - 0: consumer word, 1: consumer flags, 2: pool half, 3: none
   * - [4]
     - write
     - 1 writes, 0 reads
   * - [11:8]
     - fields
     - consumer word writes: bit 8 deficit, bit 9 credits, bit 10 weight,
       bit 11 quantum; a field whose bit is 0 keeps its value

Bits outside these fields, the field mask outside consumer word writes, and
flags write data above bit 0 are ignored. So are `IND_ADDR` bit 12 on a
consumer access and bits [9:6] on a pool access.

.. list-table:: Indirect data by target
   :header-rows: 1

   * - Target
     - Write data
     - Read data
   * - consumer word
     - the word, by field
     - the word after the access
   * - consumer flags
     - bit 0: eligible
     - bit 0 eligible, bits [7:4] class, bit 8 pending, bit 9 credits-positive,
       other bits 0; after a write, the flags as they stand one cycle after
       the write
   * - pool half
     - bits [31:0]: balance
     - bits [31:0] balance after the access (the written balance after a
       write), bits [63:32] its sign extension

A consumer-word access or a flags write goes through the consumer's bank
pipeline in order with debits, returns and the sweep, so the word read or
partly written is always the newest. A field write changes only the selected
fields, and a debit or return that is applied before or after it keeps its
effect on the other fields. A flags write sets the eligible bit in the same
order and recomputes the class and credits-positive bit from the word. A pool
read is performed as an update by zero, in order with the grants and
completions of its group.

6.2 Access Bound
----------------

Configuration accesses have the lowest priority at a bank. A consumer access
that has waited 16 core cycles removes its bank from the partition's next
offers and goes ahead of returns to that bank until it issues. The bank is
offered again from the cycle after the access issues. A pool access that has
waited 16 core cycles holds the pick and the completion router for one cycle,
and its result is returned at most 20 core cycles after its request. An
indirect access completes within 40 core cycles of reaching the core domain,
and within 24 `clk_apb` cycles of the `IND_CTRL` write's setup phase at the
functional periods. The first core register access after a reset that
withdrew a request also waits as section 1.1 states, and the bound in
`clk_apb` cycles does not cover that wait.

Under the throughput conditions of section 2.2 an indirect access costs at
most one grant and one completion, because candidates on other banks fill
the cycles in which the waiting access holds its bank out of the offers.
Traffic confined to one bank has no such cover. With a debit on that bank in
every cycle, a consumer access to it stops the grants for at most four
consecutive core cycles and costs at most four grants.

6.3 Accesses During a Core Reset
--------------------------------

While the core domain is in reset, as `STATUS` bit 0 shows, an access to a
core register completes in 3 `clk_apb` cycles with `apb_pslverr` = 1 and
`apb_prdata` = 0. Accesses that make no core access (`IND_CTRL` reads, writes
to the counters) complete as at any other time. An access whose core part was
cut by a core reset also completes with `apb_pslverr` = 1, and it may or may
not have been performed.

An access whose core part had finished before a core reset of any length
completes with its result. It completes with `apb_pslverr` = 1 instead, and
with `IND_RDATA_HI` and `IND_RDATA_LO` unchanged, only when the APB side sees
the reset first. The acknowledge and the response are held through the core
reset until the core domain sees the request low, so the APB side never takes
a response that changes. The core domain acts only on a request that it has
seen rise. A request that is already high when the core domain leaves reset,
and that was not answered before the reset, is answered with
`apb_pslverr` = 1 and is not performed.

7 Test
======

Every flip-flop is a scan flip-flop, and every chain holds flip-flops of one
clock domain only.

.. list-table:: Scan chains
   :header-rows: 1

   * - `scan_in` / `scan_out` bits
     - Chains
   * - [15:0]
     - four chains of each partition, `u_partP` chain c on bit 4P + c
   * - [20:16]
     - top, `clk_core`
   * - [22:21]
     - top, `clk_fabric`
   * - [23]
     - top, `clk_apb`

In shift mode `scan_en` and `test_mode` are 1 and every clock runs at 100 MHz.
In functional and capture use `scan_en` is 0.

`test_mode` is a static input, set before a test and held. It may change only
while the block is idle, and the block must stay idle for four more core
cycles after the change. Idle means here that no valid has been raised on
`ev`, `cpl` or `gnt` for 16 core cycles, the FIFO is empty, no APB access is
in progress and no sweep runs. The testbench takes a sweep as running for 400
core cycles after its start. The rule keeps every memory access out of the
cycles in which a change of `test_mode` settles. The timing constraints rely
on it: paths that start at the `test_mode` port get four core cycles at the
top and two in the partition, while the paths from the bypass registers are
timed in one cycle.

7.1 Memory Bypass
-----------------

Each memory sits in a wrapper with a bypass register, so that the logic
around it is observable by scan. With `test_mode` at 1 and `scan_en` at 0,
the bypass register takes at every `clk_core` edge the memory's write data
crossed (XOR) with its control inputs, and the wrapper drives its read data
from that register instead of from the memory. The memory still performs the
reads and writes that it is given. The bypass register is also clocked while
the core reset is asserted, so that it holds a known value afterwards.

The following table gives the control inputs that are crossed with the low
bits of the write data. All higher bits are the write data alone.

.. list-table:: Bypass register contents
   :header-rows: 1

   * - Memory
     - Bits
     - Crossed with
   * - 64x64 register file (consumer banks, pools)
     - [13], [12], [11:6], [5:0]
     - read enable, write enable, read address, write address
   * - 256x128 FIFO memory
     - [9], [8], [7:0]
     - chip enable, write enable, address

The read data of a cycle is thus the memory's inputs of the cycle before. At
the ports this shows in consumer word reads. With the bank otherwise idle, a
word read of the consumer in entry e that follows a word write of W, with
every field selected, to the consumer in entry f of the same bank returns W
XOR (8,192 + 64 e + f). Events, pool balances and the words of debits and
returns are not meaningful while `test_mode` is 1, so no functional traffic
may run then.

8 Partition Ports
=================

A partition owns 192 consumers, index 0 to 191. The index is `{upper,
subtree}`, with bits [3:0] selecting one of 16 subtrees of 12 leaves each. The
consumer's bank is its index modulo 3, and its entry in the bank is the index
divided by 3 (0 to 63). Its tenant group inside the partition is index bits
[7:4], 0 to 11. The top sends no return and no configuration access for an
index of 192 or above.

.. list-table:: Ports of `esch_part`
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `clk_core`
     - in
     - 1
     - core clock
   * - `rst_core_n`
     - in
     - 1
     - core reset, already synchronized, used synchronously
   * - `offer_valid`, `offer_index`, `offer_class`
     - out
     - 1, 8, 4
     - the partition's best candidate, from registers; `offer_valid` is 0
       while the offer is withheld (section 8.1)
   * - `take_valid`
     - in
     - 1
     - the current offer is granted in this cycle
   * - `take_cost`
     - in
     - 12
     - the granted event's cost, valid with `take_valid`
   * - `ret_valid`, `ret_ready`
     - in, out
     - 1
     - return handshake; `ret_ready` is from a register, 0 in reset
   * - `ret_index`, `ret_credits`
     - in
     - 8, 16
     - consumer and credits returned
   * - `grp_open`
     - in
     - 12
     - open flag of each of the partition's 12 tenant groups
   * - `cfg_req`, `cfg_ready`
     - in, out
     - 1
     - configuration request handshake; `cfg_ready` is from a register, 0 in
       reset
   * - `cfg_write`
     - in
     - 1
     - 1 writes, 0 reads
   * - `cfg_addr`
     - in
     - 9
     - bit 8: 0 word, 1 flags; bits [7:0]: index (the index width follows
       `CONSUMERS`, and the flag bit sits above it)
   * - `cfg_mask`
     - in
     - 4
     - field selects of a word write, as `IND_CTRL` bits [11:8]
   * - `cfg_wdata`
     - in
     - 64
     - write data
   * - `cfg_rvalid`, `cfg_rdata`
     - out
     - 1, 64
     - one pulse per accepted request, with the result as in section 6.1
   * - `sweep_start`
     - in
     - 1
     - one-cycle pulse: start a sweep; a bank whose sweep still runs
       ignores it
   * - `sweep_headroom`
     - out
     - 1
     - some eligible consumer of an open group has class above 0
   * - `sweep_credit`
     - out
     - 1
     - some eligible consumer of an open group has credits above 0
   * - `sweep_busy`
     - out
     - 1
     - a take, a pending consumer or a running sweep (a take in c0 shows from
       c2 to c5); 1 until the last sweep write has reached the leaves, and not
       set by returns or configuration accesses in flight
   * - `scan_en`, `test_mode`
     - in
     - 1
     - test controls
   * - `scan_in`, `scan_out`
     - in, out
     - 4
     - scan chains; `scan_out` is 0 in the RTL

The three `sweep_` outputs come from registers and lag the leaves by one
cycle. `take_valid` is asserted only while `offer_valid` is 1, and is an
input that arrives late in the cycle, because the partition selects its next
offer with it at the end of the same cycle. `ret_ready` and `cfg_ready` rise
at the first edge after the reset ends.

8.1 Returns and Configuration Requests
--------------------------------------

A return is accepted at an edge with `ret_valid` and `ret_ready` at 1.
`ret_ready` falls when the return queue of any bank, with the return just
accepted, could not take another. A configuration request holds `cfg_req` and
its fields until it is accepted at an edge with `cfg_ready` at 1. `cfg_ready`
then falls and rises again in the cycle of `cfg_rvalid`. The latency is
counted from the accepting edge n to the edge that samples `cfg_rvalid` at 1
(n + 2 for a flags read), and is given below.

.. list-table:: Configuration latency
   :header-rows: 1

   * - Access
     - Cycles
   * - flags read
     - 2
   * - word read or word write
     - 5 at least
   * - flags write
     - 6 at least

Each bank takes the returns for its consumers in arrival order, in cycles in
which nothing of higher priority uses it, and the read of a return is issued
in the cycle after the bank takes it, as c2 is for the debit of a take in c0
(section 8.3). The priorities at a bank, and the block by which a waiting
return removes its bank from the next offers and from the held offer, are
given in the Dickcissel-ESCH Design Specification, section 2.4. Cycle a + k is
the k-th cycle after a return's accepting edge a. Every return is taken by
a + 8, so its read is issued within 9 cycles of the accepting edge. When a
configuration access that has waited 16 cycles takes the bank while the
return waits, the return is taken by a + 10 and its read issued within 11
cycles. A return that has not been taken by a + 6 is late from a + 7 until it
is taken.

The offer is withheld, with `offer_valid` at 0 while the offer register holds
a consumer, in every cycle in which some bank meets either of the following:

- the bank has a late return that is not at the head of its queue,
- the offer of the cycle before was taken on that bank, and the return at the
  head of its queue is late.

A bank whose block stands in that cycle for the third cycle in a row (Design
Specification, section 2.4) withholds no offer, because no offer on that bank
can then be taken.

8.2 Offer Order
---------------

The offer is the candidate with the largest key `{class, s, u}`, where s is
`index[3:0]` XOR `rot[3:0]` and u is the index bits above [3:0] XOR the same
bits of `rot`. The subtree bits therefore rank above the upper bits. The
counter `rot` is as wide as the index (8 bits at 192 consumers, 9 at 320). It
is 0 after reset and advances by one on every take, at the edge that ends the
take's cycle.

The two stages of the tree use `rot` of different cycles. Stage 1 chooses the
best candidate of each subtree by `{class, u}`, with `rot` as it stood in the
cycle in which it loaded the subtree's entries. Stage 2 chooses among the
subtree winners and the held offer by the full key, with `rot` of the cycle
in which it loads the offer. The offer shown in cycle c is therefore chosen by
`rot` of cycle c - 1 from the held offer and the best candidate of each
subtree by `rot` of cycle c - 2. A held offer, and an offer displaced in the
cycle before, are compared with the other candidates by the same key (section
8.3).

8.3 Partition Pipeline
----------------------

Cycle c0 is the cycle in which the offer is taken.

.. list-table:: Debit pipeline
   :header-rows: 1

   * - Cycle
     - Partition
   * - c0
     - `offer_*` shows consumer X, `take_valid` is 1. Stage 1 already leaves X
       out of the subtree entries that it loads at the end of c0. The next
       offer, loaded at the end of c0, excludes X and can be another consumer
       of X's subtree.
   * - c1
     - take register holds X and its cost, masks X, sets its pending bit
   * - c2
     - debit read issued to X's bank
   * - c3
     - read data, bypass from writes in flight, new word and class computed
   * - c4
     - bank write; new class and credits-positive bit broadcast to the leaf
   * - c5
     - leaf shows the new class, pending bit clear; X is a stage 1 candidate
       again
   * - c7
     - X can be offered again

When the offer is not taken, the offered consumer stays offered while its
leaf is a candidate and it ranks above every other candidate by the key of
section 8.2. Its `offer_class` follows the class of its leaf, one cycle after
the leaf shows it. An offer that a higher key displaces without a take is a
candidate for the next offer at once, so it can be offered again right after
the offer that displaced it. An offer withheld for a late return (section
8.1) is not taken, and it stays or leaves by the same rules. A consumer whose
leaf stops being a candidate, because its eligible bit is cleared, its class
becomes 0, its group closes or its bank is blocked, leaves the offer within
two cycles.

8.4 Requests That Meet
----------------------

The table below gives the outcome wherever requests can meet on one address or
resource.

.. list-table:: Outcome where requests meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - debit and return to one consumer in one cycle
     - the debit takes the bank first and the return issues in a later cycle;
       both are applied, and the result is the same in either order unless
       the credits saturate at 32,767
   * - two returns to one consumer
     - applied one after the other in arrival order; the credits are their
       saturating sum
   * - a return on the bank of this cycle's debit
     - the debit takes the bank, and the return waits in its bank's queue
       for a later cycle, within the bound of section 8.1
   * - configuration write and debit of one word
     - applied in the order in which they reach the bank; which comes first is
       free, and both take effect
   * - grant and completion on one pool group in one cycle
     - on different halves, as section 4 states; both take effect
   * - a pool closing while its consumer is offered
     - the pick does not take the offer once the open flag shows the group
       closed, and the partition drops it from its offers within two cycles
       of `grp_open` falling
   * - FIFO read and write in one cycle, FIFO empty
     - the event written is not granted in that cycle; section 2.2 gives its
       earliest grant
   * - FIFO read and write in one cycle, FIFO full
     - `ev_ready` is 0 while full, so no write takes place; the read frees an
       entry and `ev_ready` rises in a later cycle
   * - sweep and return at one bank
     - served one at a time; both take effect in either order, because the
       sweep changes only deficits and a return only credits. A sweep can be
       held back while its bank receives a return in every cycle
   * - configuration write and sweep of one word
     - applied in the order in which they reach the bank; which comes first is
       free, and both take effect
   * - APB access during a core reset
     - section 6.3
   * - first access after each reset ends
     - section 1.1
