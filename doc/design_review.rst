==============================
Dickcissel-ESCH Design Review
==============================

1 Faults and Fixes
==================

The plan was reviewed against the requirements before design work, and the
table below keeps the result. Faults R1 to R10 were found in that review.
Faults S1 to S5 were found in a second review of the fixed plan, and their
fixes are part of the Dickcissel-ESCH Interface Description. Faults C1 to C5
were found in the plan of the clock-tree rework after release 1.0, and were
fixed in that plan before work began. Faults D1 to D6 were found in runs at
the ports of Release 1.2. D3 to D6 are repaired in Release 1.3, and D1 and
D2 in Release 1.4. Fault D9 was found in runs at the ports of Release 1.3,
and faults D7, D8 and D10 in runs at the ports of Release 1.4. All four are
repaired in Release 1.5. Every fault was shown with a failing case, and each
is covered by a run of the testbench `esch_tb` (named by its `+test`
argument) or by a flow run.

.. list-table:: Faults found in review
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Consumer X is offered and taken in c0, but the subtree register loaded
       at the end of c0 still holds X. X is offered again and taken in c1,
       before its first debit has reached the bank.
     - high
     - Stage 2 forms two next offers, one without X, selected by
       `take_valid`. No subtree entry holds the offer, and the take register
       masks X at stage 1 in c1. Subtrees are interleaved by `index[3:0]`.
     - `single_part`, `pool` (one group open), with the assertion that no
       consumer is taken again before its debit reaches its leaf
   * - R2
     - With the bank taken as index / 64, consumers 0 to 63 share bank 0.
       Debits to bank 0 in every cycle leave no slot for returns, the return
       queue fills, `cpl_ready` falls for the whole block and both rates
       settle near 50%.
     - high
     - Banks are interleaved by index modulo the bank count. A return that
       has waited 4 cycles can block its bank from the offers, and one that
       has waited 7 makes the partition withhold its offer where a debit
       could keep it from its bank, so every return's wait has the bound of
       the Interface Description, section 8.1 (D7). The half rate of
       traffic confined to one bank is specified.
     - `sustained` (one core's 16 queues at 100%), `one_bank` (one-bank rates
       of the Interface Description, section 2.2), `return_wait` of the
       partition bench
   * - R3
     - A group's pool closes while 12 of its consumers keep class above 0,
       and every other consumer runs down to class 0. The partition has no
       candidate, yet the sweep condition still sees headroom and waits for
       the pool to refill, possibly for ever.
     - high
     - The sweep condition counts only eligible consumers of open groups, and
       the sweep caps every deficit at twice weight x quantum.
     - `sweep` (one group closed while its consumers keep headroom, offers
       resume), `pool`
   * - R4
     - Every eligible consumer has spent its credits, so every class is 0
       while deficits are positive. The sweep repeats until every deficit
       saturates and the weights stop mattering. After a core reset, with no
       consumer eligible, the sweep never stops and the first consumer-word
       write never gets a bank.
     - high
     - A credits-positive bit per leaf. A sweep starts only when some
       eligible consumer of an open group has credits above 0, none has class
       above 0 and none is pending.
     - `sweep` (completions withheld for 4,000 cycles, many sweep lengths,
       leave deficits unchanged, then grant shares follow the weights), `reset_core` (words
       written before any eligible bit, with a watchdog on `apb_pready`)
   * - R5
     - At the full rate a grant and a completion hold both pool banks in
       every cycle. An APB access to a pool never gets a slot and
       `apb_pready` stays low. A consumer word on a busy bank waits in the
       same way.
     - medium
     - An access that has waited 16 cycles takes a slot by holding its bank,
       or the pick and the completion router, for one cycle. The bound and
       its cost of one grant and one completion are specified.
     - `config` (accesses during sustained traffic complete within the
       bound, rates fall by no more than stated)
   * - R6
     - With both bus stages gated by `bus_in[512]`, stage 2 keeps the last
       valid word and repeats it in every idle cycle. With the gates closed,
       a fabric reset is never clocked in.
     - high
     - Valid and sideband flops are ungated, stage 2 data is gated by stage
       1's valid, and every gate's enable includes the synchronous reset.
     - `smoke` (single words between idle gaps leave once each),
       `reset_fabric` (`bus_out` zero soon after `rst_fabric_n` on an idle
       bus), `virus`
   * - R7
     - A clock gate on the bus port registers is clocked 150 to 220 ps ahead
       of its 576 flops at SS, far beyond the skew limit at port registers.
     - medium
     - Stage 1 is not gated.
     - the top's whole sign-off run, clocks check: port registers of every
       clock within the limit at every corner, port skew 36.6 ps at SS
       against 62.5 ps (runs/r15, met); in the release run the bus port
       registers 24.5 ps against 50 ps (clk_fabric) and the core port
       registers 46.7 ps against 62.5 ps at SS (runs/r19, met)
   * - R8
     - At the estimated 90 mW (1.6 W/mm2) of the power virus, a grid fed at
       one point per bump drops about 2.7% at the top alone, more than the
       2.4% that both levels share.
     - high
     - Each bump is modelled as feed points over its pad. M8 and M9 straps
       run at the bump pitch with one under every bump. The limit is split
       0.3% partition and 2.1% top. Banks are centred in their partitions,
       not in a column at the die edge. The top grid is checked at the
       estimated power before placement.
     - the top-grid estimate before placement (run: 9.35 mV on VDD and
       11.11 mV on VSS against 14.7 mV); the partition's own IR run at the
       virus activity (0.274% on VDD and 0.303% on VSS in runs/r11; 0.210%
       and 0.214% after the fix of runs/r14; 0.274% and 0.302% over the virus
       window on the rebuilt partition, runs/r16, open by 0.002 points;
       0.123% and 0.175% with the one-row bank halo, runs/r19, met); the
       top's layout run with virus activity (1.97% on VDD and 2.32% on VSS
       against 2.1% at 134.5 mW, runs/r15; 1.497% and 1.753% at 155.97 mW
       over the virus window with the grid derived again, runs/r17; 1.499%
       and 1.815% at 156.6 mW in the release run, runs/r19, met); both
       levels at 1.25 times the virus power 2.569% (runs/r17) and 2.488%
       (runs/r19) against 3%, met
   * - R9
     - At 320 consumers, five 28 um banks in one column need 160 um with
       their 2 um halos, against a partition core height of about 154 um at
       48% and 1.5:1.
     - medium
     - Two facing columns with pins inward and the debit and return unit
       between them.
     - `make part-size-check`: synthesis and floorplan at `CONSUMERS` = 320
       with the floorplan check (five banks in two facing columns, inside a
       98.4 x 146.6 um outline)
   * - R10
     - A group's open flag follows a debit by a few cycles. Grants in that
       window are admitted on a stale flag and the pool falls further below
       zero with no stated limit.
     - medium
     - The flag latency is fixed at three cycles and the lowest balance it
       allows, -12,284, is specified.
     - `pool` (one pool drained at the full rate never falls below the
       bound)
   * - S1
     - Credits were unsigned. A debit of 4,000 from a consumer with 100
       credits either wraps, which gives class 15, or stops at 0 and drops
       3,900 of debt. The consumer then takes more work than its completions
       have paid for.
     - high
     - Credits are signed 16-bit, debits saturate at -32,768, and the class
       stays 0 until completions bring the credits above 0.
     - `sustained` and `smoke` (costs above the credits, words checked
       against the reference model), `config` (words read back)
   * - S2
     - Each partition swept when it alone had no headroom. A consumer of
       weight 1 alone in `u_part0` was refilled whenever it ran out and took
       about half of all grants against 100 consumers of weight 1 in
       `u_part1`, instead of one in 101.
     - medium
     - Every partition reports `sweep_headroom`, `sweep_credit` and
       `sweep_busy`, and the pick sends one `sweep_start` to all four.
     - `sweep` (grant shares follow the weights with unequal consumer counts
       in the partitions)
   * - S3
     - The plan took `bus_in[512]` as the valid flag of the whole word, but
       the requirements name no valid flag. A sideband change carried in a
       word with bit 512 at 0 was lost.
     - high
     - Sideband bits [575:512] pass every cycle. Only the data bits are
       gated by bit 512.
     - `smoke` (sideband changes in words with bit 512 at 0 reach `bus_out`
       two cycles later), `virus`
   * - S4
     - To change a weight, software read the consumer word and wrote all 64
       bits back. A debit or return that reached the bank between the read
       and the write was overwritten and lost.
     - high
     - Field write masks in `IND_CTRL` bits [11:8] and on `cfg_mask`. A field
       write is ordered with debits and returns in the bank pipeline.
     - `config` (weight and quantum writes during sustained traffic, words
       match the reference model)
   * - S5
     - Consumer X, taken in c0, was masked at stage 2 only. Its subtree
       register still held X in c1 and that subtree offered nothing. With
       the candidates in two subtrees, two grants left in every three
       cycles.
     - medium
     - Stage 1 masks the current offer in c0 without waiting for
       `take_valid`, and stage 2 keeps X from the offer register when it is
       not taken.
     - `single_part` (candidates in two subtrees of `u_part0`,
       `grant_rate_pct` of 100)
   * - C1
     - The top's insertion target ignores the arrival at the partitions'
       pins: with the partition at 180 ps and its pins at 206 ps, the top's
       registers arrive at about 386 ps, and a flat 340 ps target would clock
       them about 46 ps early, taking that from the hold of every path into a
       partition.
     - high
     - Targets on the pins' arrival (170 ps) and on the insertion (the pins'
       arrival plus the partition's, 350 ps), and the top's registers
       balanced to the partitions' registers from the insertion written
       beside the partition's views.
     - the top's clock-tree stage on the rebuilt partition's views and the
       clock measurement at SS (runs/r21, r22): in r22 the hook balanced
       the top's branches to 449.5 ps, the pins' arrival plus the slow
       view's 249.1 ps, and the top's registers came out at 397.0 ps
       against the partitions' registers at 418 to 426 ps (midway
       arrivals); neither target met (pins 180 to 189 ps, insertion
       397.0 ps); Release 1.1 (run r23) gives the same figures, and
       Release 1.2 (run r33) pins 189.2 to 204.6 ps and insertion 424.8 ps
   * - C2
     - The first lockup latch between two leaves of the partition fails the
       structure check, which lists no latch, and the partition's sign-off
       with it, found only after a whole run.
     - high
     - Low-phase lockup latches under one name prefix, the structure
       check's allow entry in the same change that inserts the first, and
       latches counted as their own kind.
     - no lockup latch is in Release 1.1: after the chains were re-ordered
       along the tree, shift paths took 81 hold buffers in the partition
       (321 in release 1.0) and 24 at the top (361) (runs/r20, r21); in the
       release layouts three shift paths between leaves in the partition
       keep three hold buffers in series and one at the top five (runs/r23);
       the cell summary counts latches apart (0 in r22 and r23). A trial
       (runs/r24) puts lockup latches in place of more than two hold
       buffers in series, with the allow entry in the same change. Commit
       2212ca1 (after the release) does so in the partition's global-route
       stage with the allow entry in the same commit; in run r30 the
       partition's whole sign-off run passed its structure check ("latches
       that are listed: 2") and ended SIGNOFF PASS, the cell summary
       counted 2 latches, and the project's floorplan check, which had read
       them as plain registers, was taught them in commit 639e280 with a
       bad-input case (runs/r30); Release 1.2 (run r33) carries the two
       latches, and its partition's whole sign-off run and its `--release`
       run passed the structure check and ended SIGNOFF PASS (runs/r33)
   * - C3
     - Re-stitching after the tree ties the first scan input to the port's
       net and deletes the scan_out buffer, the port-buffer and structure
       failures of r15.
     - high
     - The chains are re-ordered in the clock-tree hook before hold repair,
       each keeping the net on its first scan input and its last flop, and
       with it the path to scan_out; the chain file is written again and
       the chain checks run on the database after the tree.
     - `make check-chains-cts` and `make check-chains-cts-cases` on both
       levels' databases after the tree, and the shift simulation of every
       chain in the final netlists (runs/r20, r21)
   * - C4
     - The ECO stage's stray-register search, the views' tree test and the
       cell summary find the tree by the builder's `clkbuf_` names, so a
       renamed tree reports clean, writes views with ideal clocks and counts
       tree buffers as repair buffers.
     - medium
     - All three trace the clock nets from the clock ports and fail when no
       tree is found.
     - `make measure-cases`: with the tree removed the summary, the ECO
       check and the views fail, and with it renamed the summary and the
       ECO check give the original's lines
   * - C5
     - The cell target of 135,000 does not follow from the hold targets:
       138,701 - (4 x 995 + 5,092) + (4 x 600 + 3,000) = 135,029 before any
       lockup latch or cloned gate.
     - medium
     - 135,500, with lockup latches counted in the hold-buffer targets.
     - the cell summary of the rebuilt levels (`make measure-summary`):
       134,543 placed cells after both ECO stages, with 575 and 3,258 hold
       buffers (runs/r22, r23)
   * - D1
     - A consumer offered with class 5 and not taken, whose leaf rises to
       class 15 after a return of 30,000 credits, stays offered with class
       5. At the top, class 14 consumers of other partitions are granted
       ahead of it for 400 cycles. An offer displaced without a take is
       missing from the next offer for a cycle, because its subtree left it
       out while it was the offer.
     - high
     - A kept offer is loaded with its leaf's present class in every cycle
       (`esch_part_offer`). An offer displaced without a take is loaded into
       the entry that its subtree keeps beside the tree's best, unless the
       subtree's winner stays there and ranks above it, and is compared with
       the tree's best by the same key in the next cycle, with the rotation
       by which both were loaded (`esch_part_subtree`, D8). The repair is
       laid out in Release 1.4 (runs/r36), and with the compare of D8 in
       Release 1.5 (runs/r37).
     - `held_class`, `held_displaced` and `offer_random` (every offer against
       the best candidate by key) of the partition bench and `held_class` of
       `esch_tb`, run by `make bench-sizes` at 192 and 320 consumers
   * - D2
     - Seven candidates of one partition with equal `index[3:0]`, the FIFO
       full, every completion 2 to 12 cycles after its grant: 1,754 grants
       in 3,000 cycles, because stage 1 registers one winner per subtree and
       the picked winner's subtree adds no candidate in the next cycle.
     - high
     - Each subtree's tree runs over its candidates other than the subtree's
       winner, which is kept in a register beside the tree's best. When stage
       2 picks that winner, the register drops it and the tree's best already
       holds the subtree's next candidate, so the offer after a take can be
       the next candidate of the taken consumer's subtree
       (`esch_part_subtree`). The repair is laid out in Release 1.4
       (runs/r36).
     - `one_subtree` (seven candidates of one subtree), `six_and_one` (six
       candidates of one subtree, two on each bank, and one of another) and
       `offer_random` of the partition bench and `one_subtree` of `esch_tb`,
       run by `make bench-sizes` at 192 and 320 consumers
   * - D3
     - One group with half 0 written 20,000 and half 1 written 0, events of
       cost 4,095 always waiting, every cost completed 40 to 120 cycles after
       its grant. A grant picked on the stale flag after half 0 closed
       debited half 1, which was closed too, and the completions credited
       half 0. Half 1 read -65,520 within 1,600 cycles, and the group kept
       opening on half 0 with about 90,000 outstanding against 20,000
       written.
     - high
     - A grant debits half 0 if it is open, else half 1 if it is open, else
       the half that was open at the pick. No half falls below -12,284, and
       the bound is specified with the case of a write.
     - `pool_halves` (closed halves on both sides, the halves read against
       the bound, with the pools' bound assertion), run by `make
       bench-sizes` at 192 and 320 consumers
   * - D4
     - 24 consumers of one partition, queues a and b of each of its cores,
       so every bank carries a third of the grants (case S5), with a
       completion offered in every cycle. A bank's queue of four returns
       filled now and then, `ret_ready` fell, and the in-order completion
       router held every completion: 9,997 completions in 10,000 cycles.
     - medium
     - Eight slots per bank. A bank whose block leaves its partition with no
       offer stays blocked while any of its returns has waited 3 cycles, and
       its queue takes four until it has drained, so traffic confined to one
       bank keeps its specified rates.
     - `one_part_cpl` (one completion per cycle in the S5 case), run by
       `make bench-sizes` at 192 and 320 consumers, and `one_bank`
   * - D5
     - A core reset 23.1 to 31.8 ns after the setup edge of an `IND_CTRL`
       access (from 18.1 ns for a pool read) cleared the response while the
       APB side still saw the acknowledge. The access completed with
       `apb_pslverr` = 0 and `IND_RDATA_HI` and `IND_RDATA_LO` at 0, and a
       word write in that window had been performed.
     - high
     - The response's error flag is not cleared by a core reset, and the
       gate of its data passes its clock in a core reset only once the core
       domain sees the request low.
     - `reset_core_resp` (a core reset from 15 to 35 ns after the setup edge
       of a word read, a word write and a pool read, in steps of 0.3 ns; each
       access ends with `apb_pslverr` = 1 and `IND_RDATA` unchanged, or with
       its result), run by `make bench-sizes` at 192 and 320 consumers
   * - D6
     - With `ESCH_VIEW` set, the top's constraints set neither a driving cell
       nor an input slew, so every setup arc of the top's views was taken at
       0 ps and no input carried a slew limit. A two-buffer input path into a
       `DFFHQNx1` at SS has a setup arc of 48.1 ps at 0 ps and 64.9 ps at
       80 ps.
     - medium
     - The top's views are written at 30 ps, the slew of sign-off's driving
       cell rounded up, with that `max_transition` on every data input.
     - the views' `max_transition` lines, written by the abstract step, and
       the release run's record
   * - D7
     - 24 consumers of one partition, 7, 6 and 11 on its banks, with
       credits of 16,000 to 24,000, the FIFO full and a completion in every
       cycle, each grant's cost returned 2 to 12 cycles after the grant:
       20,000 grants and 19,957 completions in 20,000 cycles, and returns
       waiting up to 23 cycles. With 12 of 24 on one bank, 19,797 grants. A
       bank was blocked only after the head of its queue had been refused in
       3 cycles in a row, and the block fell when that head issued, so each
       later return waited for three more refusals. A queue filled,
       `ret_ready` fell and the completion router, which is in order, held
       every completion.
     - high
     - An aged return blocks its bank when the bank holds the one cheap
       block (at least two subtree winners on other banks, no other bank
       blocked), when its head has been refused in 3 cycles in a row, when
       the bank is overloaded, or when a return is late. A late return (7
       cycles) makes the partition withhold its offer where a debit could
       keep it from its bank, so every return's wait has the bound of the
       Interface Description, section 8.1 (`esch_part_retq`,
       `esch_part_offer`, `esch_part`). Laid out in Release 1.5 (runs/r37).
     - `return_wait` of the partition bench (20,000 takes in 20,000 cycles,
       no return held at the port, every return's read issued within 9
       cycles) and `full_rate_sets` of `esch_tb`, run by `make bench-sizes`
       at 192 and 320 consumers, and the assertion of the return bound in
       `esch_part_retq`, with one set of `return_wait` at 192 and one of
       `full_rate_sets` at each size short by one or two grants in 20,000
       (Design Specification, section 3.3)
   * - D8
     - At 320 consumers, consumers 157, 189, 205 and 253 of subtree 13 and
       candidates in other subtrees, all of class 4. An offer taken in cycle
       c moves `rot[8:4]` from 11 to 12, and the offer of c + 1 is not
       taken. The offer of c + 2 is 253, which ranks first by neither
       rotation, while 205 and 189 are candidates. A subtree loaded its two
       entries by `rot` of c and compared them in c + 1 by `rot` of c + 1.
     - medium
     - The upper bits of `rot` are registered beside each subtree's two
       entries, and the entries are compared by that copy
       (`esch_part_subtree`). Laid out in Release 1.5 (runs/r37).
     - `tie_order` of the partition bench (every offer against the order of
       the Interface Description, section 8.2) and `tie_rotation` of
       `esch_tb`, run by `make bench-sizes` at 192 and 320 consumers
   * - D9
     - Traffic confined to one bank of one partition, with a debit in every
       cycle, so that a consumer access waits at its bank. A word read A
       through `IND_CTRL` was cut by an APB reset 1 to 2 `clk_apb` cycles
       after its setup edge, and an access B was started at once after the
       release. The APB side raised B's request once the acknowledge had
       fallen, while A still ran in the core domain, which took B's command
       when A was done. A second APB reset cleared the command and
       `IND_ADDR` at an edge within 1 ns of that capture, so the core domain
       could perform an access with cleared or partly cleared fields.
     - high
     - The core side holds a busy flag from taking up a request until the
       access is done and it has seen the request low, and the APB side
       raises a new request only when the synchronized acknowledge and busy
       flag show the core side idle. After a reset withdraws a request, the
       command, `IND_ADDR`, `IND_WDATA_HI` and `IND_WDATA_LO` are cleared
       at the second `clk_apb` edge, and no new request is raised before
       the fourth (`esch_regs`). This needs two `clk_apb` periods to be
       longer than three `clk_core` periods, as the Interface Description,
       section 1, states. Laid out in Release 1.5 (runs/r37).
     - `reset_apb_twice`, run by `make bench-sizes` at 192 and 320
       consumers, with the assertions in `esch_regs` that the command does
       not change while `clk_core` sees the request high, that no request is
       raised while `clk_core` is busy, and that `clk_core` takes the
       command that its request was raised with
   * - D10
     - `clk_core` at 1,429 ps and `clk_apb` at 5,000 ps, with grants and
       completions on nine consumers. A word read of consumer X through
       `IND_CTRL` was cut by an APB reset of one `clk_apb` cycle, and a word
       read of consumer 0 was started at once after the release. The core
       domain finished the first read after it had seen the request fall and
       raised an acknowledge one core cycle long. The APB side ended its wait
       after the reset before that pulse reached it, raised the second
       request and took the pulse as its answer. The second read completed
       without error with the word of X in `IND_RDATA_HI` and
       `IND_RDATA_LO`. The same happened with `clk_core` at 12.5 ns and
       `clk_apb` at 43.75 ns.
     - high
     - The acknowledge is a level that rises only while the core side sees
       the request high and falls once it sees it low. The APB side takes it
       only for the transfer that raised the request, during that transfer's
       access phase. After either reset withdraws a request, the APB side
       waits for the core side as in D9, and `apb_pready` is masked while
       the registered bus shows a setup phase (`esch_regs`). Laid out in
       Release 1.5 (runs/r37).
     - `reset_apb_first` (a one-cycle APB reset at 260 offsets from the start
       of a word read, at each of the two clock pairs of the case, each
       followed at once by a word read of consumer 0), run by `make
       bench-sizes` at 192 and 320 consumers, and the assertion in
       `esch_regs` that the APB side takes no acknowledge that answers an
       earlier request
