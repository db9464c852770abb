=====================================================
r02: Bench Failures from Inputs Driven inside a Class
=====================================================

The first complete bench (commit d8e10aa) failed every run on the RTL when built
as the sign-off command builds it (`verilator --binary --timing`). Typical
lines:

.. code-block:: text

   ERROR 4685.9 ns core cycle 3748: grant to consumer 177 carries
   cb37f159208e132a6685e400bb4eee54, so 1 older events were lost

With `--public-flat-rw` added, all twelve runs passed, so the checks and the RTL
agreed and the difference lay in how the simulator scheduled the bench. A
reduced test showed the cause: Verilator 5.046 does not evaluate the design's
logic again after a class method writes a module-level signal that feeds the
design. The flip-flops then saw `ev_valid & ev_ready`, `cpl_valid & cpl_ready`
and `~gnt_valid | gnt_ready` one cycle late while they read `ev_data` at its
new value.

The bench now writes every input of the design from module-level processes
only (commit d4ea466). The same debugging found a real fault in the partition:
the subtree winners were formed with one cycle's bank block and filtered at
stage 2 with the next cycle's, which cost 3 grants in 800 cycles in
`single_part` (commit ce7d420).

.. list-table:: Bench before and after
   :header-rows: 1

   * - Run
     - Errors before (limit 20)
     - After
   * - smoke
     - 20
     - pass
   * - sustained
     - 3
     - pass, 100% and 100%
   * - single_part
     - 16
     - pass
   * - pool
     - 9
     - pass
   * - the other eight
     - 2 to 20
     - pass

Verilator also keeps one `$past` history for all instances of a generate loop,
which made the partition's debit-timing assertion fire falsely. The assertion
is now written once over the leaf vectors. An assertion written inside a
generate loop is still exposed to this.
