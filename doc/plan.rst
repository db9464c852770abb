=====================================
Dickcissel-ESCH Design Specification
=====================================

1 Design
========

Dickcissel-ESCH is the consumer selector of a DPU event scheduler. In every
core cycle it pairs the event at the head of its ingress FIFO with the consumer
that has the most headroom, and it returns credits when consumers report
completed work. It serves 768 consumers (48 cores with 16 work queues each)
at 800 MHz in ASAP7, and it carries the DPU's 576-bit packet bus across its
area on the fabric clock. The ports, registers and the behaviour seen at them
are specified in the Dickcissel-ESCH Interface Description, which this document
does not repeat. Cases R1 to R10, S1 to S5 and D1 to D4 are those of the
Dickcissel-ESCH Design Review.

The block is built in two levels. The partition `esch_part` owns 192 consumers
and is hardened once, then placed four times as `u_part0` to `u_part3`. The
top `esch_top` holds the four partitions, the units that are shared by all
consumers, and the bus. The levels are listed below with their sizes.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - partition
     - `esch_part`
     - `u_part0` to `u_part3`
     - about 27,000 each (trial synthesis)
     - 3 x `fakeregfile_64x64`
   * - top
     - `esch_top`
     - one
     - 15,000 (estimate)
     - 2 x `fakeregfile_64x64`, 2 x `fakeram_256x128`

The size is set by `CONSUMERS`, the consumers per partition, in `esch_pkg`.
The specification accepts 192 to 320 after trial synthesis, with 256 planned
at about 25,000 cells per partition. Trial synthesis gave 35,054 cells at 256
and 27,517 at 192, so the build uses 192, the setting nearest to 25,000. The
consumer count of the block follows, and the rates do not change. Section 7.1
keeps the outline derivation for 320 as well.

A partition has `CONSUMERS/64` banks, three at 192, so the block holds 16 SRAM
macros: 12 consumer banks, 2 pool banks and 2 FIFO macros. A consumer's bank
is its index modulo the bank count, and its entry is the quotient. Consecutive
consumers therefore fall on different banks. The consumer number keeps its 10
bits, and the tenant group keeps consumer bits [9:4], so a partition holds 12
groups and group numbers with bits [3:0] of 12 to 15 are unused.

1.1 Units
---------

Each unit is a module of its own. The following table lists the units of
both levels.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - partition
     - `esch_part`
     - joins the units below and registers the `sweep_` reports
   * - leaves and subtree
     - `esch_part_subtree`
     - per consumer the eligible, class, pending and credits-positive flops
       of one subtree, its tree, and the two registered entries from which
       its winner is chosen
   * - offer
     - `esch_part_offer`
     - stage 2, the offer register, the take register and `rot`
   * - return queue
     - `esch_part_retq`
     - the `ret_*` port register and one queue per bank
   * - bank pipeline
     - `esch_part_bank`
     - one per bank: read-modify-write pipeline, bypass and the bank's sweep
   * - configuration port
     - `esch_part_cfg`
     - the `cfg_*` port, flags reads and the aging of accesses
   * - four-way pick
     - `esch_pick`
     - picks one of the four offers, drives `take_valid` and `take_cost`,
       starts the sweep of all partitions
   * - ingress FIFO
     - `esch_ingress`
     - 512 events in two single-port 256x128 macros
   * - tenant pools
     - `esch_pools`
     - two halves of balance for each of the 48 groups, in two 64x64 banks,
       and the open flags
   * - grant output
     - `esch_grant`
     - two-entry skid buffer on `gnt_*`
   * - completion router
     - `esch_cplroute`
     - sends each completion to its partition's `ret_*` port and to the pools
   * - registers
     - `esch_regs`
     - APB3 slave, crossing into `clk_core`, indirect access, counters
   * - bus spine
     - `esch_bus`
     - two-stage 576-bit pipeline on `clk_fabric`

Memories, clock gates and synchronizers are used only through the wrappers
`esch_ram_1r1w`, `esch_ram_sp`, `esch_clock_gate` and `esch_sync`. The kit
macros `fakeregfile_64x64` (8.36 x 28.0 um) and `fakeram_256x128` (16.72 x
84.0 um) have their pins on the left edge on M4 and block M1 to M4.

2 Operation
===========

2.1 Grant Path
--------------

Every partition offers its best candidate from a register (`offer_*`). The
four-way pick in the top compares the four offers in the same cycle and takes
the one with the highest class whose tenant group is open, as long as the FIFO
head is valid and the grant buffer has room. Equal classes are resolved round
robin over the partitions. The pick is combinational from the offer registers
to `take_valid` and `take_cost` of the chosen partition, which select that
partition's next offer at the end of the same cycle. This loop crosses the
spine twice within one core cycle, and section 6.3 gives its budget. It is
what lets a single partition sustain one grant per cycle. At the end of the
cycle the grant register is loaded with the head event and `{partition,
index}`, and the pools start the debit of the group.

2.2 Partition Pipeline
----------------------

The tree has two stages. Stage 1 holds 16 subtrees of 12 leaves, where
subtree `s` contains the consumers whose `index[3:0]` is `s`. At the end of
every cycle it registers two entries for each subtree, and the subtree's
winner of the next cycle is the better of them. Stage 2 picks the best of the
16 subtree winners in a binary tree over `index[3:0]`, weighs it against the
current offer and loads the offer register. Because a tenant group is 16
consecutive consumers, every group and every core is spread over all 16
subtrees and over every bank.

A leaf is a stage 1 candidate when it is eligible, its class is above 0, its
group is open (`grp_open`), it is not pending, its bank is not blocked by a
return or an aged configuration access (section 2.4), and it is neither the
consumer in the take register nor the consumer now offered. The offer is live
while its leaf meets all the other conditions. The class that a leaf holds in
the current cycle is its present class. The tree of a subtree runs over its
candidates except the subtree's winner of the cycle, which is kept as the
target. When stage 2 picks the target for the next offer, the tree's result
therefore already holds the subtree's next candidate.

The first entry of a subtree is the tree's best candidate with its present
class. The second, the kept entry, is loaded from the target, the old offer
(the offer of the cycle) or neither, as the table below gives for each
outcome of the cycle. The target enters with its present class, or with
class 0 when its leaf is no longer a candidate. The old offer enters only in
its own subtree, with the present class of its leaf while the offer is live
and with class 0 otherwise.

.. list-table:: Kept entry of a subtree
   :header-rows: 1

   * - Outcome of the cycle
     - Stage 2 picked the target
     - Stage 2 did not pick the target
   * - offer taken
     - none
     - the target
   * - offer kept
     - the target
     - the target
   * - offer neither taken nor kept
     - the old offer
     - the better of the target and the old offer

The winner is the better of the two entries by the key `{class, index[7:4]
XOR rot[7:4]}`, which is the order of the tree, and a winner of class 0 stands
for none. This compare lies after the registers, in the cycle in which the
winner is used, to keep it off the path from `grp_open` through the tree
(section 6.3). The upper bits of `rot` are registered beside the two entries,
and the compare uses that copy, so both entries are ranked by `rot` of the
cycle in which they were loaded even when a take in that cycle has advanced
`rot` since. Stage 2 orders by `rot` of its own cycle, which gives the rule of
the Interface Description, section 8.2. When the target and the old offer
compete for the kept entry, the winner stays the subtree's best because the
better of the two is kept. The other is neither offered nor the winner in the
next cycle, so it enters the tree again.

The table below follows consumer X from the cycle c0 in which it is offered
and taken. The port view of the same sequence is in the Interface
Description, section 8.3.

.. list-table:: Partition pipeline
   :header-rows: 1

   * - Cycle
     - Tree and offer
     - Take register and bank
     - Top
   * - c0
     - `offer_*` shows X. Stage 1 masks X. Stage 2 forms the next offer with
       X and the next offer without X.
     - take register holds the previous take
     - pick, `take_valid` to X's partition, grant register loaded at the end
       of c0
   * - c1
     - offer register holds the offer without X. The take register masks X at
       stage 1.
     - take register holds X and its cost. X's pending bit is set at the end
       of c1.
     - grant valid at `gnt_*`
   * - c2
     - X masked by its pending bit
     - read of X's word issued to its bank
     -
   * - c3
     -
     - read data, bypass, debit of deficit and credits, new word registered
     -
   * - c4
     -
     - bank write, new class and credits-positive bit sent to the leaf with
       the pending clear
     -
   * - c5
     - leaf holds the new class. X is a stage 1 candidate again.
     -
     -
   * - c6
     - X can be its subtree's winner
     -
     -
   * - c7
     - X can be offered
     -
     -

Stage 2 computes two next offers because `take_valid` comes from the top late
in c0. The first is the best subtree winner and is loaded when X is taken.
The second keeps X while X is live and ranks above every subtree winner, and
is otherwise the same as the first. It is loaded when X is not taken. Only
the final 2:1 selects of the offer register, the take register and the kept
entries depend on `take_valid`. A kept offer is loaded again with the present
class of its leaf in every cycle, so a class change at the leaf reaches
`offer_class` one cycle later. A new offer is loaded with the present class
of its leaf, or with the winner's class when that leaf has just stopped being
a candidate.

`offer_valid` has a register of its own beside the offer register. It is
loaded with the next offer's valid bit, cleared when the return queue
withholds the next offer so that a late return gets its bank (section 2.4).
The withhold for a take and the one for no take are both ready before
`take_valid`, which selects between them as it does for the offer register.
A withheld offer cannot be taken, but inside the partition it still counts
as held, and it is kept or replaced as an offer that is not taken.

No subtree winner is ever the current offer, so stage 2 masks no winner by
index. The tree leaves out both the offered leaf, which is no candidate, and
the target. The kept entry drops the target once stage 2 has loaded it into
the offer register, and it takes the old offer only once that has left the
offer register. For the same reason no entry of c1 holds X, and stage 2 does
not mask by the take register.

Stage 1 masks the current offer without waiting for `take_valid`, which comes
too late for it, so that the entries loaded at the end of c0 already hold the
next candidates of X's subtree (S5). Since the winner of X's subtree in c0 is
not X, it can be the offer of c1 when X is taken, and the best of that
subtree's rest can be the offer of c2. A subtree can thus offer a new
candidate in every cycle. When X is neither taken nor kept, the kept entry of
its subtree holds X in c1, or a target that ranks above X, so X competes for
the offer of c2 with every other candidate. The take register masks X at
stage 1 in c1, before the pending bit takes over from c2. Three assertions in
the partition check the sequence: no subtree winner equals the current offer,
in c1 the offer never equals the index in the take register, and the pending
bit of X is clear 7 cycles after X enters the take register, so the debit
reaches its leaf within 8 cycles.

2.3 Tie-Break
-------------

The offer order is the key of the Interface Description, section 8.2. The two
trees need no wide compare for it. Every node of a subtree joins two halves
whose upper index bits agree in all higher bits and first differ in one bit
k. When their classes are equal, the comparison is settled by bit k alone.
The half whose index has bit k set wins when `rot[k]` is 0, and the other
half wins when it is 1. Each level inside a subtree therefore uses one bit of
`rot[7:4]`.

Stage 2 is a binary tree over `index[3:0]` with the same rule, so each of its
levels uses one bit of `rot[3:0]`. The remaining compares take the key as a
whole. The held offer is weighed against the winner of stage 2 by the full
key, because the two can lie in one subtree. Each subtree compares its two
entries, and the old offer with the target for its kept entry, by class and
`index[7:4] XOR rot[7:4]`, which is the full key inside one subtree. At 192
consumers the upper index bits of a subtree run from 0 to 11, the values 12
to 15 are never candidates, and the rule is unchanged.

2.4 Debit and Return Unit
-------------------------

Each bank has one read-modify-write pipeline with three stages: the read
address register (c2), the modify stage that receives the read data and
registers the new word (c3), and the write stage (c4). A bank performs one
operation per cycle. The operations take a bank in the following order of
priority:

1. the debit from the take register,
2. the add pass of the sweep,
3. a configuration access that has waited 16 cycles,
4. a return,
5. the multiply pass of the sweep,
6. a configuration access.

The modify stage takes the newest word from one of the two writes that can
still be in flight to the same entry: the one in the write stage, and the one
written at the previous edge. The second bypass is needed because the 1R1W
macro returns the old word when a read and a write to one entry fall on the
same edge. A word read three or more cycles after a write comes from the bank.
The arithmetic of each operation and its saturation are given in the
Interface Description, section 3.2.

The sweep takes two passes on its bank for every entry, because the 8 x 16-bit
product of weight and quantum is the bank's longest path and gets a cycle of
its own. The multiply pass reads weight and quantum, and the product is
registered in the next cycle. The add pass then adds it to the
deficit with the cap. The add pass ranks above returns and configuration
accesses, so that a registered product is used at once. The two passes and
the cycle between them set the sweep length given in the Interface
Description, section 3.3.

The `ret_*` port register is not clock gated and feeds one queue of 8 entries
per bank. A return goes straight to its bank when that bank's queue is empty.
Every bank other than the debit's can issue one return per cycle, so up to two
returns issue per cycle with three banks. A bank picks an operation in one
cycle and issues its read from the read address register in the next, so the
debit of a take in c0 is picked in c1. Below, a is a return's accepting edge
and a + k the k-th cycle after it, in which the return has waited k cycles.
The port register holds the return in a + 1.

A return that has not been picked by a + 3 is aged from a + 3 on. A bank with
an aged return is blocked when any of the following holds:

- the bank holds the cheap block. It may take it when it has spare cover, that
  is at least two subtree winners on other banks in the cycle before, when no
  other bank is blocked by its returns, and when no lower-numbered bank asks
  for it in the same cycle. A blocked bank keeps the cheap block while it
  stays aged and covered.
- the head of its queue has been refused in 3 cycles in a row,
- the bank is overloaded (see below),
- one of its returns is late.

The block is registered and acts from the next cycle. It removes the bank's
leaves at stage 1, and so from the subtree entries loaded in that cycle, and
from the held offer if it is on that bank. Without the block, traffic
confined to one bank would never leave a cycle for returns (R2). A block
costs a grant whenever the one candidate not yet masked sits on the blocked
bank, as with seven candidates in one subtree, and two banks blocked at once
can leave too few candidates to offer. A bank therefore takes the cheap block
only with spare cover and while no other bank is blocked. Without cover, a
bank's returns wait for a cycle without a debit until the head has been
refused 3 times in a row, the bank is overloaded or a return is late.

A return that has not been picked by a + 6 is late from a + 7 until it is
picked. The partition withholds its next offer, whatever its bank, when in
the next cycle some bank will have a late return behind its head, or when the
offer of this cycle is taken on a bank whose head will then be late. Both
conditions come from the queue's next state, so that `offer_valid` is loaded
from a register (section 2.2). A bank whose block will then stand for the
third cycle in a row withholds nothing, because two cycles of block already
keep its consumers out of the offer register.

Every return is therefore picked by a + 8, and its read issued by a + 9,
unless an aged configuration access takes its bank meanwhile. Returns arrive
at most one per cycle, so the returns ahead of a late one arrived earlier and,
by the same bound, the last of them is picked by a + 7. In a + 8 the return
heads its queue, and no debit or add pass takes the bank:

- A debit in a + 8 would come from a take of the offer of a + 7. That offer
  is withheld, or holds no consumer of the bank, when the return is late
  behind another head in a + 7, or when it heads the queue after the offer
  of a + 6 was taken on its bank. A late head that no debit keeps from the
  bank in a + 7 is picked there, unless an add pass takes a + 7.
- No multiply pass starts while a return waits at the bank, so an add pass
  picked after a + 2 has been ready since a + 2 or earlier and has waited
  behind a debit in every cycle since. The head is then refused in every
  cycle from a + 1, so its block stands from a + 4 and no offer on the bank
  remains from a + 6. No debit is picked from a + 7 on, so the add pass is
  picked by a + 7 and no debit follows it in a + 8.

A configuration access that has waited 16 cycles ranks above returns. It
yields only to debits and to the add pass, and no configuration access issues
between the two passes of a sweep entry. An aged access that takes the bank
while a return waits delays that return by one cycle. The withhold does not
look ahead at aged accesses, so when the access takes the cycle that a
withheld offer kept free, the offer of that cycle is not withheld and its
take can put one more debit on the bank. The return is then picked by a + 10
and its read issued by a + 11. At most one aged access can do so, because
accesses are serial and each waits 16 cycles before it ages.

This is the bound of the Interface Description, section 8.1. An always-on
assertion in `esch_part_retq` checks in every simulation that each return is
picked by a + 9, which the case of the aged access above exceeds by a cycle
(section 3.3). In the partition bench's `return_wait` run the longest time
from the accepting edge to the read is 8 cycles at 192 consumers and 7 at
320.

`ret_ready` falls when the queue of any bank, with the return just accepted,
could not take another, and the completion router, which is in order, then
holds every completion. With one debit and one return per cycle in one
partition, a queue of 4 entries would fill now and then and stall the
completions, while 8 keep one completion per cycle (D4). A bank is overloaded
when its block leaves the partition with nothing to offer (the offer register
empty), and it stays overloaded until its queue is empty. Meanwhile the bank
stays blocked while any of its returns is aged, and its queue takes only 4
returns. Traffic confined to one bank therefore still leaves cycles for
debits and keeps the grant rates of the Interface Description, section 2.2,
instead of turning every cycle into a return.

A configuration access uses the same pipeline and is ordered with debits,
returns and the sweep at its bank. A word read does not write the bank, so it
can never overwrite a debit or a return. A flags write reads the word to
recompute the class and credits-positive bit, and it sets the eligible bit in
the write stage, in order with debits and returns. A flags read needs no bank
and is answered from the leaves. An access that has waited 16 cycles blocks
its bank from the offers in the same way as a return, and it goes ahead of
returns. It still yields to debits already offered and to add passes of the
sweep (section 3.2).

2.5 Sweep
---------

A leaf holds a credits-positive bit beside its class. Each partition reports
three registered flags to the pick: `sweep_headroom` (an eligible consumer of
an open group has class above 0), `sweep_credit` (an eligible consumer of an
open group has credits above 0) and `sweep_busy` (a take, a pending bit, a
debit in flight or a running sweep). The pick pulses `sweep_start` to all four
partitions at once when no partition reports headroom or busy and at least one
reports credit. Its holdoff after each pulse (Interface Description, section
3.3) covers the time until every partition shows the sweep on `sweep_busy`.

The start is global because a partition that swept on its own flags would
refill its consumers while the others still spend the previous round. One
consumer alone in `u_part0` with weight 1 would then be refilled every time it
ran out, and would receive about half of all grants against 100 consumers of
equal weight in `u_part1`, instead of one in 101 (S2).

Because the flags count only consumers of open groups, a closed group whose
consumers keep their headroom does not hold off the sweep (R3). With no
eligible consumer, or with every eligible consumer out of credits, no sweep
starts, and deficits do not run up while consumers are slow (R4). Consumers of
closed groups and consumers without credits are still swept, and the cap of
twice weight x quantum keeps their deficit within two rounds of work. Without
the cap, a consumer idle for many rounds would win every tie of class for a
long time once it returned.

2.6 Tenant Pools
----------------

Each group's pool is kept as two halves, half 0 in one 64x64 bank and half 1
in the other, each with its own read-modify-write pipeline and bypass. A bank
is addressed by the 6-bit group number, so 48 of its 64 entries are used. A
grant debits half 0 when half 0 is open, else half 1 when half 1 is open. A
grant that finds both closed was picked on a stale flag and debits the half
that was open at the pick, half 0 if both were. A completion credits half 0
unless the grant of the same cycle uses half 0's bank, in which case it
credits half 1. The two operations of a cycle therefore never meet on one
bank and both banks sustain one grant and one completion per cycle.

The open flags, two for every group, are flops beside the banks. They feed the
pick and the partitions' `grp_open`, and a flag shows the debit of a grant
picked in c0 from c2 on. The grant read by a bank in cycle t therefore sees
the balances after the operations read in t - 2, and its pick saw those of
t - 3. The flag that the pick saw is the current one unless the last update
of the bank wrote the same group, in which case it is the flag that update
found, kept in a register beside the update. Every debit of a half thus rests
on a balance of at least 1 no more than three operations earlier, and a half
is debited at most three times after it was last seen open. The lowest
balance is 1 - 3 x 4,095 = -12,284, and a write of v can be followed by two
debits on the flags from before it, which gives v - 8,190, as the Interface
Description, section 4 states.

2.7 Ingress FIFO
----------------

The FIFO holds 512 events of 128 bits in two single-port 256x128 macros. Even
entries are in one macro and odd entries in the other. A port register
captures each accepted event, a one-entry write buffer holds a write that
loses its macro to a read, and a two-entry prefetch holds the head and the
next event in flops. The pick always sees a registered head.

One write and one read per cycle fit in two single-port macros because both the
write and the read pointer alternate between the macros. When both want the
same macro in one cycle, the read goes first and the write waits in the buffer.
In the next cycle the read moves to the other macro, the buffered write
proceeds and the new write enters the buffer. From then on the two streams stay
on opposite macros while both run every cycle, and a one-entry buffer is
enough. The prefetch covers the macro's read latency by issuing each read one
cycle ahead of the pick that needs it.

2.8 Completions, Grants and Registers
-------------------------------------

The completion router registers `cpl_*` at the port, holds a completion in an
input skid buffer when its partition's `ret_ready` is low or the pools hold it,
and sends each completion to `ret_*` of partition `consumer[9:8]` and to the
pools of group `consumer[9:4]`. The grant output is a two-entry skid buffer
whose first entry drives `gnt_*` and which tells the pick when it has room.

The registers run on `clk_apb`. An access to a core register passes a request
to `clk_core` through a four-phase request and acknowledge handshake, with an
`esch_sync` in each direction. The core side performs indirect accesses on the
partitions' `cfg_*` ports and on the pools, and reads the counters. The
`IND_CTRL` field mask makes a weight or quantum change a write of those fields
alone (S4). The access bound is treated in section 3.2.

2.9 Packet Bus
--------------

The bus is a two-stage pipeline on `clk_fabric`. Stage 1 is the port register
at the north end of the spine and stage 2 is the `bus_out` register at the
south end. Both stages are placed next to their ports, which keeps the 1,152
bus flops and their clock buffers away from the partitions' offer and take
pins at mid-height, where the pick's wires cross the spine. The run of about
280 um between the stages is buffered and takes well under half of the
1,000 ps cycle.

Stage 2 passes the sideband bits [575:512] every cycle and loads the data bits
[511:0] only when bit 512 of stage 1 is set. The requirements give the bus 64
sideband bits and name no valid flag, so a sideband change in a word with bit
512 at 0 must still reach `bus_out` (S3). The data bits are clock gated in 16
groups of 32 by stage 1's bit 512, which saves the clock power of 512 flops in
every idle cycle. Stage 1 and every valid and sideband flop are ungated. A gate
on the port registers would be clocked well ahead of its 576 flops and break
the skew limit at port registers (R7).

3 Special Cases
===============

3.1 Reset of One Domain
-----------------------

Each reset port is synchronized by `esch_sync` in its own domain, and every
other flop uses the synchronized reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. The partitions receive the synchronized core
reset. Every clock gate's enable includes its domain's reset, and a reset
therefore reaches the gated flops even on an idle bus. The one exception is
the gate of the register response, described below. Ports driven by a domain
in reset are held by registers that are cleared by that reset (`ev_ready`,
`cpl_ready`, `gnt_valid`, `bus_out`, `apb_pready`). No port accepts a transfer
while the logic behind it is in reset. The effect of each reset is listed in
the Interface Description, section 1.1.

SRAM contents survive a core reset, while every flag, queue and FIFO pointer is
cleared. Software therefore writes the consumer words and pool halves that it
uses before it sets an eligible bit. Because no sweep can start before a
consumer is eligible, the first configuration writes after a core reset find
free banks (R4).

A core reset cuts the handshake between the domains. The APB side sees the
core reset through the synchronized core reset that also drives bit 0 of
`STATUS`. While that is asserted it answers every core register access at once
with an error. It withdraws a request that is out and then waits as after an
APB reset (below). The core side keeps an armed flop that is set only after it
has seen the request line low, so a request level left over from before the
core reset, and not answered before it, is answered with an error and not
performed twice. The same flop lets the core finish an access whose request a
reset withdrew and drop its result.

The APB side can take the response on the synchronized acknowledge until it
sees the reset, so a core reset clears the acknowledge only once the core side
sees the request low. The error flag of the response is not cleared by a core
reset and changes only where the acknowledge rises. The gate of the response
data takes the core reset into its enable only together with the low request,
so it passes no clock while the request stays high. The acknowledge, the
response data and its error flag are therefore held through a core reset of
any length until the core side has seen the request low. When the
acknowledge outlives the reset, the core side then waits for the request to
fall, as after any acknowledge. The acknowledge rises only while the core
side sees the request high, and falls once it sees it low. The APB side takes
it only for the transfer that raised the request, during that transfer's
access phase.

An APB reset withdraws the request at its first `clk_apb` edge. The core side
can still take or answer the withdrawn command for three core cycles after
that edge, two for its synchronizer and one more when the first stage resolves
late. The command, `IND_ADDR`, `IND_WDATA_HI` and `IND_WDATA_LO` are therefore
cleared at the second edge after the withdrawal, and they read 0 in the cycle
before. A write to them in that cycle takes effect. The APB side raises no new
request before the fourth edge, and only when acknowledge and busy flags
sampled at the second edge or later show the core side idle. The core side
raises its busy flag when it takes up a request, and drops it when the access
is done and the request is seen low. Both rules need two `clk_apb` periods to
be longer than three `clk_core` periods, and the Interface Description,
section 1, gives the margin at the functional periods. In normal operation the
command changes only with a new request, and the first write to `IND_ADDR` or
the write data after an answer falls on the third `clk_apb` edge after the
request falls. A withdrawn access is performed as written or not performed,
and its result is dropped.

The slave takes up an access from its access phase alone when the setup phase
fell into the delay of the APB reset synchronizer. An answer that the slave
gives to the cut transfer inside that delay can reach `apb_pready` while a
transfer started at once after the release is in its setup phase.
`apb_pready` is therefore masked while the registered bus shows a setup
phase, so that the new transfer does not complete on that answer. A fabric
reset affects only the bus.

3.2 Configuration Access Bound
------------------------------

Configuration accesses have the lowest priority at a bank, but one that has
waited 16 core cycles is given a slot. At a consumer bank, the partition
removes the bank from its next offers and puts the access ahead of returns
until it issues (section 2.4). At the pools, the access holds the pick and the
completion router for one cycle, which frees both pool banks in the next
cycle. At the full rate a grant and a completion hold both pool banks in every
cycle, and every pool access takes its slot this way (R5). Its 20 cycles from
request to result are 16 cycles of waiting, the hold, the issue, the update
and the result. A pool access through `IND_CTRL` under full traffic took 12
`clk_apb` cycles in the testbench. The bound seen at the registers is given in
the Interface Description, section 6.2.

A forced slot costs at most one grant and one completion. Accesses are serial,
and each one that forces a slot spends its 16 cycles of waiting plus at least
one APB setup phase (4 core cycles). Back-to-back accesses therefore cost at
most one grant and one completion in 20 core cycles, or 5%. A consumer access
usually finds a free cycle at its bank long before it ages, because one debit
and one return per cycle leave each of the three banks free a third of the
time.

Because an aged configuration access ranks above returns, each one that
issues at a bank can hold the head of that bank's return queue for one cycle.
The return bound of section 2.4 counts this cycle.

3.3 Known Limits
----------------

The following weaknesses of the design as built are known. The first two are
not covered by a test.

- The withhold of section 2.4 does not look ahead at configuration accesses
  that have waited 16 cycles. When such an access takes the bank in the cycle
  that a withheld offer kept free for a late return, the offer of that cycle
  can put one more debit on the bank, and the return is picked at a + 10, a
  cycle after the bound that the assertion in `esch_part_retq` checks. The
  case follows from the RTL and has not been seen in simulation.

- A core register access after a reset that withdrew a request waits at least
  four `clk_apb` cycles after the withdrawal, and for the core part of the cut
  access. Under heavy traffic the two together may exceed the access bound of
  the Interface Description, section 6.2. This has not been bounded.
- Where the candidates sit in one partition, lean on one of its banks and
  have every grant followed by a completion, the full rate is missed now and
  then by a grant or two in 20,000. The partition bench's `return_wait` run
  at 192 consumers gives 19,998 takes in 20,000 cycles for one random set of
  24, with 9, 12 and 3 on the three banks. The top bench's `full_rate_sets`
  run gives 19,999 grants in 20,000 cycles, with every completion, for one
  random set at 192 consumers (8, 6 and 10 on the banks, at most 42% of the
  grants on one bank) and one at 320 (12 of 24 on one bank). Every other set
  of both runs gives the full rate.
- A debit can reach the lower saturation limits of deficit or credits only
  when a configuration write races it.
- Traffic confined to one bank reaches the half rate only when completions
  follow grants. With a completion offered in every cycle it runs at 36%
  (Interface Description, section 2.2).
- The multiply pass of the sweep has no aging. A bank that receives a return
  in every cycle and no debit holds its sweep back for as long as the returns
  last, and `sweep_busy` stays 1 meanwhile.

4 Throughput
============

4.1 Candidates for the Full Rate
--------------------------------

A consumer picked in c0 is masked from c1 to c6 and can be offered again in
c7, so it can be granted once in every seven cycles at most. For one grant per
cycle, every seven consecutive grants must go to seven different consumers,
and seven candidates are therefore the least that can sustain the full rate.
With exactly seven, six are in flight in any cycle and the seventh is the
offer. Seven candidates sustain it also when all of them sit in one subtree of
one partition, because the offer of the cycle after a take can be the next
candidate of the taken consumer's subtree (section 2.2). In the partition
bench at 192 and 320 consumers, seven candidates in one subtree, and six in
one subtree with the seventh in another, give 3,000 takes in 3,000 cycles.
Seven in one subtree give 3,000 grants in 3,000 cycles in the top bench.
Candidates of one partition that lean on one of its banks, with every grant
followed by a completion, miss the full rate now and then, as section 3.3
lists.

4.2 Bank Load
-------------

Since a bank performs one operation per cycle, the debits and returns at a bank
must average at most one per cycle. When completions follow grants, this holds
while no bank carries more than half of the grants. Traffic confined to one
bank (the same `index` modulo 3 in one partition) runs at half rate at best:
each return to that bank waits until the block of section 2.4 leaves the bank
a cycle without a debit. The measured rates of such traffic are given in
the Interface Description, section 2.2.

4.3 Sweep Overhead
------------------

Grants continue while a sweep runs. A sweep starts only when no consumer has
headroom, but a consumer gains headroom as soon as its bank has swept it, and
it is granted while the sweep goes on. Grants therefore resume as soon as the
sweep reaches an eligible consumer with credits, and a round of G grants loses
only the cycles until then, not the whole sweep of about 196 core cycles.
Quanta should be set so that one round holds several thousand grants.

4.4 Configuration Accesses
--------------------------

Each configuration access costs at most one grant and one completion, and
back-to-back accesses cost at most 5% of both rates (section 3.2).

5 Test
======

Scan is full. Every flop is an ASAP7 `SDFH*` scan flop. Its only output is QN,
and each chain inverts along its length. Chains never mix clock domains, hold
at most 1,000 flops, and never end on a synchronizer's first stage, because a
flop that can go metastable in functional use must not drive a scan output
port. Each partition has four chains, and the top has five chains on
`clk_core`, two on `clk_fabric` and one on `clk_apb`. The mapping to `scan_in`
and `scan_out` is given in the Interface Description, section 7. Trial
synthesis at 256 consumers gave 4,053 flops per partition, which four chains
could not hold within the limit. Scaled to 192 consumers, a partition has
about 3,100 flops, or fewer than 800 per chain.

The flops are swapped and stitched by the project's own scripts, because the
flow's scan insertion fails on ASAP7. Chains are stitched by placement within
each domain, and flops behind a clock gate stay in the gate's domain. With
`test_mode` at 1, every memory wrapper registers its macro's inputs and drives
the read data from that register, so the logic around each macro is
observable. Capture is launch-off-capture on the functional clock ports, so
`scan_en` is not timed at speed, and the functional mode, with `test_mode`
free, also times the bypass paths at speed. Shift runs every clock at 100 MHz
from its own port.

6 Clocking and Timing
=====================

6.1 Clocks and Corners
----------------------

The three clocks are mutually asynchronous. Every crossing is a level through
`esch_sync`: a reset, the request, acknowledge or busy flag of the register
handshake, or the core reset status. The uncertainties used in both modes are
listed below.

.. list-table:: Clock uncertainty
   :header-rows: 1

   * - Clock
     - Setup
     - Hold
   * - `clk_core`
     - 35 ps
     - 8 ps
   * - `clk_fabric`
     - 30 ps
     - 8 ps
   * - `clk_apb`
     - 150 ps
     - 8 ps

Setup and hold are signed off at SS, 0.63 V and 100 C with a 5% OCV derate on
cells and nets, and hold also at FF. The SRAM macros have one typical Liberty
view. They carry a 10% derate, and every figure that depends on them (bank
read paths, FIFO and pool timing, SRAM power) is an estimate. Cells are LVT
and SLVT, with SLVT at most 32% of all cells. The modes are `func` and
`shift`.

6.2 Port Budgets
----------------

Every functional port is registered next to it. The one exception is
`apb_pready`, whose register is masked by the registered `apb_psel` and
`apb_penable` in a single AND gate before the pin (section 3.1). A port's
budget counts from the mean clock arrival at the port registers, and the clock
tree's insertion delay does not enter it. The inside share of each interface,
after the uncertainty and, for inputs, a register setup of 30 ps, is shown
below.

.. list-table:: Inside share of the top-level port budgets
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Inside
     - Input path
     - Output path
   * - events
     - 1,250 ps
     - 560 ps
     - 690 ps
     - 625 ps
     - 655 ps
   * - completions
     - 1,250 ps
     - 625 ps
     - 625 ps
     - 560 ps
     - 590 ps
   * - grants
     - 1,250 ps
     - 680 ps
     - 570 ps
     - 505 ps
     - 535 ps
   * - packet bus
     - 1,000 ps
     - 400 ps
     - 600 ps
     - 540 ps
     - 570 ps
   * - APB3
     - 5,000 ps
     - 2,500 ps
     - 2,500 ps
     - 2,320 ps
     - 2,350 ps

An output path is the port register's clock-to-output of about 70 ps plus its
wire to the pin. An input path is the wire from the pin and any buffering. The
5% derate takes a few tens of picoseconds more, which leaves these budgets
wide. What limits the port registers is their clock skew, which is why none of
them is behind a clock gate.

6.3 Offer to Take Budget
------------------------

The path from a partition's offer register through the top's pick back to a
partition's offer register must close in one core cycle of 1,250 ps, of which
1,215 ps remain after the uncertainty. The estimates below use about 30 ps per
gate level at SS, a pick built as six 4-bit class compares in parallel with the
12:1 selection of each offer's open flag, and about 100 um of wire each way
between a partition's offer and take pins at mid-height and the pick at the
channel row.

.. list-table:: Offer to take path
   :header-rows: 1

   * - Segment
     - Content
     - Estimate
     - Budget
   * - partition output
     - offer register clock-to-output 70 ps, output buffer 30 ps, derate
     - 105 ps
     - 250 ps
   * - top
     - wire to the pick 80 ps, compares and open flags 120 ps, winner and
       round robin 60 ps, take decode 60 ps, wire back 80 ps, derate 20 ps,
       clock skew between partitions 60 ps
     - 480 ps
     - 650 ps
   * - partition input
     - `take_valid` fanout to 226 loads 60 ps, offer select 30 ps, setup
       30 ps, derate
     - 125 ps
     - 315 ps
   * - total
     -
     - 710 ps
     - 1,215 ps

The top gets the largest budget because its wires and the skew between the
partitions' clock trees are the least certain figures. By this split the
output delay on `offer_*` would be 650 + 315 = 965 ps and the input delay on
`take_*` 250 + 650 = 900 ps. Placement showed that the partition needs more of
the cycle than the estimate gives it: about ten logic levels lie between
`take_valid` and the offer registers. The 226 loads at 192 consumers are
counted from the RTL as the select bits of the offer register (41), the take
register (40) and the 16 kept entries (8 each), and the 17 flops of
`take_valid_q` and `take_sub_hot`. The partition's constraints therefore
use 900 ps on `offer_*` and 850 ps on `take_*`, which leaves the top 550 ps
for the pick, and the top is checked against the partition's timing view with
those arcs. The other partition ports get half a cycle each (625 ps), because
the far end of each is a register, except `grp_open`. It feeds stage 1
without a register, and the 12-leaf compare behind it failed by 136 ps at
625 ps, so the partition takes `grp_open` with a 300 ps input delay and the
top drives it straight from its open-flag flops.

6.5 Timing Exceptions
---------------------

Every exception is in the SDC of its level with its reason beside it. The
following list gives the proof of the two that lie inside one clock.

- `test_mode` is a static input (Interface Description, section 7). It does
  not change within four core cycles before a capture edge, and in functional
  use it is tied to 0, so its paths are given four cycles at the top and two
  in the partition. The paths that start at the memory wrappers' bypass
  registers stay timed in one cycle at speed. The testbench ties `test_mode`
  to 0 throughout, so no simulation checks this rule; it rests on the usage
  rule alone.
- The three reset inputs and the crossings between `clk_apb` and `clk_core`
  are bounded by `set_max_delay -ignore_clock_latency` at the shorter period,
  with `set_false_path -hold`. Each crossing passes an `esch_sync`
  synchronizer, and the request and acknowledge levels of the register
  handshake are held until the other side answers.

6.4 Debit Budget
----------------

The specification requires a debit to reach its leaf within 8 cycles of the pick
leaving the partition. The pick is in c0 and the leaf is updated in c5, which
leaves three cycles. Together with the take broadcast, the write-back to the
192 leaves is the partition's longest net, and the three cycles are kept for
registering it if it does not close in one cycle. Each added cycle delays the
re-offer by one cycle (c7 at present) and raises the candidates needed for the
full rate by one (section 4.1).

6.6 Clock Trees
---------------

Release 1.0 (run r19) reaches the partition's registers about 268 ps after
its clock pin at SS and the top's registers about 462 ps after the top's
port. In the partition the tree builder put the 36 clock gates on a macro
tree rooted at their centroid, about 133 ps from the pin, and each bank's
leaf gate then drove 384 registers over the whole east half through three
more levels. The free registers carried five delay buffers to match. At the
top the partitions' pins and the top's registers split at the port, 128 um
of unbuffered wire from the spine, so no path between the levels had a
common path, and ten delay buffers on the top's register branches balanced
them with the partitions.

The rework (runs r20 to r22), released as Release 1.1 (run r23), builds
the trees as follows.

- Partition. Before the tree, a gate with more than 128 sinks (each bank's
  leaf gate) is split by location into copies of 96 sinks, and every gate
  is placed at the centre of its sinks. After the tree, the gates come off
  the builder's macro tree and are fed from a root beside the pin by eight
  buffers beside them, each gate is sized to ICGx5 and drives its leaf buffers
  itself, the free registers lose the builder's delay chain, and each bank's
  clock pins get a buffer of their own on the root's net. Branches that
  arrive more than 22 ps before the latest one get delay buffers, and the
  hook's log names the latest branch that sets them.
- Top. One buffer beside the `clk_core` port and the root at the spine's
  centre form the trunk. The partitions' pins come off the net before the
  tree and are fed after it from the root, by one buffer a side and one
  beside each pin. The tree builder balances the top's own branches, and
  the hook then delays them to the partitions' registers, whose arrival is
  the pin's plus the partition's mean insertion written beside its views.
- Scan chains are re-ordered along the tree before hold repair, each chain
  keeping its last flop, so that neighbours share a leaf.

.. list-table:: Clock trees at SS (routed layouts, mean and spread of the registers' arrival)
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19, rebuilt)
     - Release 1.1 (r23)
     - Release 1.2 (r33)
   * - partition insertion, skew
     - 268.4 ps, 43.6 ps
     - 238.0 ps, 50.0 ps
     - 238.7 ps, 49.2 ps
   * - partition banks from the registers' mean
     - -78 to +21 ps
     - -74 to -68 ps
     - -74 to -68 ps
   * - partition clock buffers and gates, clock network power at TT
     - 600, 4.20 mW
     - 372, 3.94 mW
     - 372, 3.94 mW
   * - partitions' clock pins after the port
     - 191 to 201 ps
     - 180 to 189 ps
     - 189 to 205 ps
   * - top `clk_core` insertion, skew
     - 460.3 ps, 82.5 ps
     - 397.0 ps, 40.0 ps
     - 424.8 ps, 63.9 ps
   * - top `clk_fabric` and `clk_apb` insertion
     - 254.9 ps, 113.7 ps
     - 266.8 ps, 115.3 ps
     - 259.6 ps, 114.8 ps
   * - top clock buffers and gates, clock network power at TT
     - 469, 5.50 mW
     - 464, 5.48 mW
     - 448, 5.35 mW
   * - common-path credit on the worst interface path (setup, SS)
     - none: the paths part at the port
     - 13.6 ps, the trunk
     - 13.9 ps, the trunk

The partition's pin is driven by a BUFx4, as every port is at sign-off.
The rework was built with a BUFx24 there, which the sign-off command
rejects, and its pin then drove the whole 300 um net; a root buffer beside
the pin now takes that load (run r20).

The targets of 180 ps for the partition's insertion and 170 ps for the
partitions' pins at the top are not met. In the partition the root beside
the pin drives one net of 144 um to the gates' feeds and the banks, and
the latest branch (the original of bank 2's leaf gate) sets
the insertion: the other branches get 28 delay buffers to match it. At the
top the trunk's root is reached about 107 ps after the port, and the side
and pin buffers take about 35 and 45 ps. The top's registers are balanced to the
partitions' registers, so the top's insertion follows the partition's
(runs r22 and r23). Both targets stay missed in Release 1.1 after the
attempts that runs r20 to r22 record: the partition's gates split and
placed at their sinks with their own enable drivers, its root's net split
under two or four buffers (249.6 and 276.4 ps on the latest branch against
253.5 ps), and three ways of feeding the partitions' pins from the trunk's
root (189 to 193 ps, 182 to 200 ps, and 180 to 189 ps).

After the release, a clean-checkout build of commit 1e02cb7 (run r27)
showed the top's tree with seven leaf buffers of the ingress buffer's gated
clock legalised west of the west ingress memory, 19 to 31 um from their
registers in the channel between the two ingress memories; ten of those
registers drew up to 69.3 ps of clock slew at TT against sign-off's 60 ps.
From commit 2212ca1 the top's clock-tree hook moves a leaf buffer that
stands over 15 um from the centre of its registers to that centre, and a
register over 25 um from its leaf to a leaf of its own domain at most half
as far (runs r29, r30). Release 1.2 (run r33) carries these trees. Its
top's worst clock-pin slew at TT is 42.1 ps. Its partitions' pins arrive
up to 204.6 ps after the port, against 188.5 ps in Release 1.1. That
difference was not traced, though the trunk's route has varied between
builds before (run r27).

Clocking the gates early costs their enables setup margin. Each copy of a
split leaf gate therefore has its own enable driver beside it; with one
driver for all four copies the enables missed setup at SS by 9.1 ps
(runs r20 and r22).

7 Floorplan
===========

7.1 Partition Outline
---------------------

The partition is a 1.5:1 portrait rectangle at 48% utilization, counted over
cells, taps and macros in the core. The outline is fixed in the flow settings
so that the top can rely on it. It is derived from the first synthesis at 192
consumers (27,517 cells, 3,191 flops, 4,066 um2 of cells). The scan swap and
placement repair grow this to 4,335 um2 of cells, taps and banks, so the core
is sized for that figure at 48%: 77.274 x 116.910 um inside a die of
79.434 x 119.070 um (1,471 sites by 441 rows, height 1.499 times the width),
with four rows of margin all round. The partition's die area is therefore
9,458.2 um2 (die_area_um2) and its core 9,034.1 um2. At global placement the
partition uses 47.5% of its core. The figures at 256 and 320 consumers follow the same rule
from their own synthesis.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - 192 consumers (build)
     - 256 consumers
     - 320 consumers
   * - cells at synthesis
     - 27,517
     - 35,054
     - not counted
   * - banks (8.36 x 28.0 um each)
     - 3, 702 um2
     - 4, 936 um2
     - 5, 1,170 um2
   * - outline
     - 79.434 x 119.070 um (die)
     - not built
     - 98.4 x 146.6 um (floorplan only)

The banks stand in two facing columns with their pins inward. The west column
is mirrored about the y axis so that its pins face east, the east column is
unmirrored, and a 14 um channel between them holds the debit and return unit
and the bank wiring. The block stands against the partition's west edge, the
edge away from the spine, and is centred in height. This leaves one connected
area from the banks to the spine edge for the subtrees, whose winners run to
the offer register beside the pins. In the top the west edge of `u_part0` and
`u_part1` is the die's west edge, and the mirrored partitions' is the east
edge, so the banks lie within 1 um of the die edge. The top grid's estimate
(section 7.4) carries the banks' power at their places. At 192 consumers the
columns hold two banks and one, and at 320 three and two, which fits the
146.6 um outline (R9). One column of five banks would need 160 um.

All pins are on the edge that faces the spine, which is the east edge in the
partition's own orientation. The partition has 225 signal pins (145 of them
`cfg_*`), which need 43 um of the 122 um edge at four M4 tracks each.
`offer_*` and `take_*` sit at mid-height beside the offer register, and the
clock pin is centred.

7.2 Top Outline
---------------

The partitions stand in a 2x2 array around a vertical spine: `u_part0`
north-west, `u_part1` south-west, `u_part2` north-east and `u_part3`
south-east. The east column is the same block mirrored about the y axis, so
every partition's pins face the spine. The north and south partitions are
separated by a plain channel of at most 12 um. The die size follows from the
table below.

.. list-table:: Top outline at 192 consumers
   :header-rows: 1

   * - Item
     - Width
     - Height
   * - partitions
     - 2 x 79.434 um
     - 2 x 119.070 um
   * - spine
     - 96.23 um
     -
   * - channel
     -
     - 11.35 um
   * - edge margins
     - 2 x 0.54 um, rounded to the site grid
     - 2 x 0.54 um, rounded to the row grid
   * - die
     - 256.176 um
     - 250.56 um

The top's die area is 256.176 x 250.56 um = 64,187.5 um2 (die_area_um2).

The spine was first 60.37 um wide. Global routing then overflowed by 15,259
in the spine's macro zone (run r12): the bus, the north partitions'
configuration wires and the pick's wiring all run north and south past the
FIFO macros, which block M1 to M4. At 96.23 um it routes without overflow.

The two FIFO macros stand back to back about the spine's centre line,
centred on the channel row, with their pin edges facing each other across an
8.64 um gap that holds their wiring. The corridors between them and the
partitions are about 27 um wide. One pool macro stands on the centre line just
north of the FIFO macros and one just south, each under a pair of the top's
M7 supply straps, which are their only path to the grid. The pick and
completion router sit at the channel row, the registers at the south end and
the bus stages at the north and south ends.

The channel carries the event and completion wires from the west edge to the
spine and the grant wires from the spine to the east edge. The two sides use
different halves of the channel, and each side's 160 or fewer wires take about
a fifth of the channel's horizontal tracks on M2, M4 and M6. The port
registers of these interfaces sit in the margins at the channel row. The bus
pins are centred over the spine on M5 and M7 (288 on each), and the bus runs
straight down the spine, where it uses about a quarter of the vertical
tracks on those layers. APB, test, clock and reset pins are on the south
edge.

7.3 Layers
----------

The routing and supply layers of each level are listed below.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
     - Supply pins
   * - partition
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, bank supply pins on M4
     - M6
   * - top
     - M1 to M7
     - rails on M1 and M2, straps to M7, M8 and M9 at the bump pitch
     - bumps on M9

M8 and M9 carry power only. The bumps lie at a 50 um pitch over the whole die,
VDD and VSS alternating, with an M8 and an M9 strap under every bump. For IR
analysis each bump is modelled as a set of feed points over its pad footprint
on M9, not as one point.

7.4 IR Drop
-----------

The requirement is a static drop of at most 3% of 0.7 V, 21 mV per rail, at
1.25 times the power-virus power. Static drop is linear in current, so at the
virus power itself the limit is 21 / 1.25 = 16.8 mV, or 2.4%. It is shared
between the levels, since their drops add: 0.3% (2.1 mV) inside a partition
from its M6 pins down, and 2.1% (14.7 mV) at the top from the bumps to the
partition pins and the top's own cells. The partition is fed over its whole
area from straps directly above it, and its share covers only the short
descent through M6 to M1. Above and below each bank the core M5 straps stop
one row from the bank. With a halo of 1 um there, the straps ended at their
last via above the halo, so the first two rails above a bank had no via
stack, and a delay buffer of the register tree in that row dropped 0.302% on
VSS (run r16). With the one-row halo every rail has its stack, and the
partition drops 0.175% on VSS and 0.123% on VDD at its own virus power of
24.51 mW (run r19). Both levels' drops are scaled by 1.25 and summed, so the
top could take up to 3 / 1.25 - 0.175 = 2.225% before the sum reached 3%.
Its own share of 2.1% is therefore the binding limit.

The top grid runs from the bumps down to the rails as listed below. The bumps
lie in a 5 x 5 array at a 50 um pitch, 13 VDD and 12 VSS. For IR analysis each
bump is modelled as a set of feed points over its pad footprint on M9, not as
one point (R8).

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Placement
   * - M9 and M8
     - 1.6 um at a 2.8 um pitch, VDD and VSS alternating
     - six under every bump column (M9) and row (M8), and six midway
       between them
   * - M7
     - 0.544 um pairs at a 10.8 um pitch
     - over the whole die and across the partitions' M6 supply pins, with
       one more pair over the east side of each pool macro
   * - M6 and M5
     - 0.288 um and 0.12 um pairs at a 5.4 um pitch
     - in the spine and the channel, cut by the partitions and macros, with
       one more M5 pair in the middle of the FIFO gap
   * - M2 and M1
     - 0.018 um rails
     - on every row

The grid was first sized for an estimate of 90 mW. The routed top (run r15)
draws 134.5 mW under the virus activity, about 192 mA at 0.7 V or 2.1 W/mm2
over the 0.064 mm2 die, so each VDD bump carries about 14.8 mA and each VSS
bump about 16.0 mA. The power is spread over the die as the following table
shows. The SRAM figures are estimates, since they add the requirements'
estimate for each macro to the internal power of its Liberty view.

.. list-table:: Virus power of the routed top
   :header-rows: 1

   * - Item
     - Power
   * - partitions, 4 x 23.04 mW
     - 92.17 mW
   * - FIFO macros, 2 x 8.28 mW
     - 16.57 mW
   * - pool macros, 2 x 6.93 mW
     - 13.87 mW
   * - north end of the spine (bus input stage and its clock)
     - 5.26 mW
   * - spine beside and between the FIFO macros
     - 4.07 mW
   * - spine beside the pool macros
     - 1.12 mW
   * - south end of the spine (bus output stage and registers)
     - 1.17 mW
   * - channel
     - 0.29 mW
   * - total
     - 134.51 mW

At this power the first grid dropped 2.32% on VSS and 1.97% on VDD, both at
the clock leaf buffer between the FIFO macros. Three places held the drop, and
each has its own strap:

- The rows in the 8.64 um gap between the FIFO macros are 5.4 um long, and
  the mesh pair at the gap's west edge lies outside them. Each row was fed
  along its M1 and M2 rails from its east end alone, and the clock buffers of
  the core tree stand in these rows. The M5 pair in the middle of the gap
  halves the rail length.
- Each pool macro draws 6.9 mW through the one M7 pair above it, and M7
  carried most of its VDD drop. The second pair over each pool shares that
  current.
- Under a bump, the nearest bump of the other net is 50 um away along M8 or
  M9, and a single pair midway between the bumps left little metal for that
  current. Its VSS strap on M8 also fell outside the die at the north edge,
  beside the bus input stage. Six midway straps carry the current and put a
  VSS strap 4.5 um inside the north edge. M8 and M9 carry no signals, so
  these straps cost no routing.

The via stacks carry little of the drop. With the resistance of any one via
layer from V2 to V8 set near zero, the worst drop moved by 1.4 mV at most.

The drop of the present grid was first estimated by rebuilding it on the
routed database of run r15, and then measured on the top rebuilt on it. The
virus power is now taken over the window that the virus run prints, which
gives 156.6 mW for the top of the release run (r19) against 134.5 mW
averaged over the whole run in r15. The measured drops are listed below.

.. list-table:: Top drop under the virus activity
   :header-rows: 1

   * - Rail
     - First grid (r15, 134.5 mW)
     - Present grid (r19, 156.6 mW)
     - Worst place on the present grid
   * - VSS
     - 16.24 mV (2.32%)
     - 12.71 mV (1.815%)
     - the bus output stage's slice clocks at the south edge
   * - VDD
     - 13.76 mV (1.97%)
     - 10.49 mV (1.499%)
     - the pool macros

The top is thus 0.29 points (2.0 mV) inside its 2.1% share on VSS and 0.60
points on VDD. With the partition's 0.175%, both levels together drop
1.25 x (1.815 + 0.175) = 2.488% (17.4 mV) at 1.25 times the virus power,
which leaves 0.51 points (3.6 mV) of the 3% limit.

Before placement the grid is checked on the floorplan at the first estimate
of 90 mW, with 47 mW in the SRAMs at the requirements' figures and the rest
spread evenly over the rows. There the present grid drops 5.0 mV on VDD and
6.0 mV on VSS, and the first grid 10.3 and 10.7 mV. The check cannot see
clusters such as the clock buffers in the FIFO gap, so it is a floor for the
routed figure and not an estimate of it.

7.5 Hot Spots
-------------

Hot spots found on the virus activity are cleared by added straps and vias
and by spreading clock buffers. After the last change, setup and hold must
still close in both modes.

7.6 Estimates and First Synthesis
---------------------------------

The figures below were estimates of this document before any synthesis. The
table gives each beside the measured figure and the run record that holds it.

.. list-table:: Estimates and measured figures
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured (run)
   * - partition cells
     - 25,000
     - 35,054 at 256, 27,517 at 192 (r01); 27,049 placed (r03)
   * - partition flops
     - 3,000
     - 4,053 at 256, 3,191 at 192 (r01)
   * - partition cell area
     - 2,500 um2
     - 5,257 um2 at 256, 4,066 um2 at 192 (r01)
   * - partition die
     - 69 x 104 um
     - 79.434 x 119.070 um (r03)
   * - top cells
     - 15,000
     - 14,420 at synthesis, 17,823 placed (r04)
   * - top flops
     - 3,400
     - 3,391 (r04)
   * - top cell area
     - 2,000 um2
     - 2,600 um2 placed (r04)
   * - die
     - 220 x 250 um
     - 220.32 x 250.56 um (r04); 256.176 x 250.56 um with the wider spine
       (r13)
   * - power-virus power
     - 90 mW
     - partition 24.51 mW and top 156.6 mW over the virus window (r19);
       134.5 mW over the whole virus run (r15); the first grid estimate
       used 90 mW (r05)

7.7 Placed Cells
----------------

The requirement's figure of about 115,000 placed cells was sized on logic
and flops. The routed levels hold more, because every hold, repair and port
buffer is a placed cell. The table below counts them by kind in the final
databases of Release 1.2 (`make measure-summary`, run r33) and Release 1.1
(run r23), beside those of Release 1.0 counted by the same script on a
rebuild of it whose clock figures reproduced r19's. Taps are not counted in
the totals. The block at 192 consumers per partition holds 134,950 placed
cells, 1.17 times the requirement's figure (134,543 in Release 1.1, and
138,701, 1.21 times, in Release 1.0), within the quarter either way that
the accepted range of consumers allows.

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - Kind
     - Partition, 1.0
     - Partition, 1.1
     - Partition, 1.2
     - Top, 1.0
     - Top, 1.1
     - Top, 1.2
     - Both levels, 1.2
   * - logic
     - 22,203
     - 22,214
     - 22,214
     - 9,939
     - 9,939
     - 9,939
     - 98,795
   * - flops
     - 3,191
     - 3,191
     - 3,191
     - 3,391
     - 3,391
     - 3,391
     - 16,155
   * - latches
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 8
   * - clock buffers and gates
     - 600
     - 372
     - 372
     - 469
     - 464
     - 448
     - 1,936
   * - hold buffers
     - 995
     - 575
     - 584
     - 5,092
     - 3,258
     - 3,682
     - 6,018
   * - repair buffers
     - 1,297
     - 1,357
     - 1,357
     - 3,246
     - 3,236
     - 3,192
     - 8,620
   * - port buffers
     - 224
     - 224
     - 224
     - 1,564
     - 1,563
     - 1,562
     - 2,458
   * - tie cells
     - 192
     - 192
     - 192
     - 192
     - 192
     - 192
     - 960
   * - placed cells
     - 28,702
     - 28,125
     - 28,136
     - 23,893
     - 22,043
     - 22,406
     - 134,950

The rework's targets for Release 1.1 were 600 hold buffers in the
partition, 3,000 at the top and 135,500 placed cells over both levels.
Release 1.2 meets the partition's (584 hold buffers and 2 lockup latches)
and the total, and misses the top's (3,682). Re-ordering the chains along
the tree took the partition's hold buffers on scan inputs from 321 to 81
(run r20). The two latches stand on shift paths between clock leaves in
place of six hold buffers.

Hold buffers are the largest addition. At the top 1,576 of the 3,682 lie
on the packet bus inputs. An input's hold check counts from its reference
register's early arrival with no credit for the shared tree (section 6.6),
and at FF a bus bit needs 30.4 ps from its port to its register at the
median (10.1 to 49.6 ps, against 32.6 ps in Release 1.1 and 35.2 ps in
Release 1.0). Both figures are from `make measure-bus-hold` on the layouts
of r33.
