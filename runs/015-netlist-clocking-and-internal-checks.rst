Clock switches on the final netlist, internal testbench checks and the sign-off run at c002b7d
==============================================================================================

The layout is unchanged since ``runs/014`` (``build/efec``, flow of ``55372c6``, RTL of ``a93d744``). This
record adds the clock switch run on the final netlist that design review R6 asks for, tries to prove the
final netlist against the RTL in one step, adds internal checks for three of the five mutant survivors, and
runs the whole sign-off again on the bench that carries them.

Clock switches on the final netlist
-----------------------------------

``tests/clocking/netlist_clock_switch_tb.sv`` (``make sim-netlist-clocking``) drives the final netlist
with the kit's cell and SRAM models through the 36 switches of the RTL clock switch bench: both line clocks
in both directions at six phases, then scan entered and left from each line clock at six phases. The
clocks are watched at the three mux outputs and at six leaf clock pins after the tree (the core reset
synchronizer, store macro 0's ``A_CLK`` and ``B_CLK``, the far key equation registers of both decoders,
and the ring reset synchronizer). Any pulse narrower than half an ``rx3_clk`` period, an unknown clock
after the first clean edge, or a wrong period at a leaf after a switch fails the run. The cells run
without delays, since sign-off times the tree.

::

    netlist clock switch: 36 switches, 2242 core and 833 ring leaf edges, no narrow pulse, no unknown clock
    BENCH PASS

With the scan-side clock gate of the core mux held open in a copy of the netlist, the run fails with 2,358
errors, the first a 1.6058 ns low pulse at the core mux output.

Equivalence of the final netlist with the RTL in one step
---------------------------------------------------------

The final netlist was proved against the RTL directly, with the synthesis stages as hints and the same
settings as the proof of the synthesized netlist. The checker gave no answer after 40.9 minutes: it found
no relation between the registers within its budget, with 264 registers without a partner (scan lockup
latches among them), so the target fails. The two-step proof stands: the synthesized netlist against the
RTL (2.7 minutes) and the final netlist against the synthesized one (0.1 minutes), both equivalent, as in
continuous integration. ``make signoff`` now runs those two proofs, and the tool's message is kept in
``tools/README.rst``.

Internal checks
---------------

Sign-off's bench may not reach inside the design (its design check fails on a ``bind`` into the RTL), so
the checks are included only with ``FOLD_BUS_CHECK`` defined, and ``make bench-internal`` runs the eleven
bench runs with them in the four-state simulator (about 2 seconds a run). All eleven pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Mutant
     - Runs that fail on the mutant
   * - ``tb/fold_bus_check.svh``
     - four cycles after a closing or parity write wants a set write bus, the fold engine does not drive
       it, and a write that finds its bus free is granted, a closing write first
     - 107, the parity write's claim on the odd bus removed from the fold engine's hold
     - ``workload``, ``lock``, ``otu2`` (first at word 2,575 of ``workload``)
   * - ``tb/inner_decoder_check.svh``
     - a Chien pass whose list has left with every root found ends there
     - 109, bit 56 of the Chien bank's flags (``low_generation``) inverted
     - nine of eleven (all but ``log`` and ``injector``)
   * - ``tb/inner_decoder_check.svh``
     - the inner dispatch changes its bank only at a restart (step 0)
     - 90, the dispatch's restart condition held at 1 for the bank that it reads
     - none

In every failing run the outputs, counters and logs still match (0 mismatched words), which is why
sign-off's mutant check, which runs the bench without these checks, counts all three as survivors.
Mutant 90 needs a dispatch still active 103 cycles after its row's end, and no run has one: in ``burst``
and ``slip`` the dispatch budget ends the dispatch 96 cycles after the row's end, elsewhere within 18. A
per-cycle trace of the dispatch is the same for the RTL and the mutant in all eleven runs. With the solvers
stalled for 112 cycles after every tenth row end, a bench-only stimulus that is not kept, the check fires
on the mutant and not on the RTL, and the mutant then hands codewords of the next row to a solver twice, so
the reading of ``runs/010`` (the wrong bank feeds no solver) was wrong.

Found while writing the checks:

* the specification said that a bus held by a closing or parity write takes no fold in that cycle. The
  hold stops the dispatch into the fold engine, whose result reaches the bus four cycles later, so a fold
  already in the engine goes first (29 cycles over five runs on the RTL). The specification now says so
  (``69c5564``);
* a Chien bank cut that comes while the bank waits is not kept, so that pass runs its full 51 cycles. It
  costs bank time only, and no run has one;
* in the syndrome unit's restart logic, a restart in the same cycle as a row's last word would lose that
  row's restart. It needs a dispatch about two rows long, and no run has one;
* no run reaches the rule that a row still being dispatched when the next row ends drops its remaining
  codewords (specification, section Decoder timing, table Inner budgets).

None of these changes the RTL, which stays frozen.

Sign-off run
------------

``signoff run signoff/efec.toml --record -j 12`` at ``c002b7d`` (the bench files with the internal checks'
include, the layout of ``runs/014``), 78 minutes with 68 GB of swap files under ``/var/cache``::

    PASS  bench        17 of 17 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  gatesim      22 of 22 items passed, 626 s
    PASS  slack        63 of 63 items passed, 2053 s
    PASS  mutants      2 of 2 items passed, 2770 s
            note: survivor 90 (control): rtl/bch_syndrome.sv:432: 'restart_pending && !dispatch_active' stuck at 1 as the condition of 'if (restart_pending && !dispatch_active) begin', in the logic of u_bch_decoder.u_syndrome.dispatch_bank
            note: survivor 107 (control): rtl/rs_syndrome.sv:419: u_rs_decoder.u_syndrome.parity_on_bank[1] stuck at 0 in 'close_on_bank[b] || parity_on_bank[b]', in the logic of u_rs_decoder.u_syndrome.u_fold.hold
            note: survivor 109 (control): rtl/bch_chien.sv:395: u_bch_decoder.u_chien.current[56] inverted
    PASS  clocks       21 of 21 items passed, 3720 s
    PASS  routing      6 of 6 items passed, 4644 s
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of the run at ``4c771d2`` (``runs/014``), and the record it wrote to
``runs/signoff.csv`` is the same byte for byte: setup +0.018 ns and hold +0.045 ns at the slow corner,
451.8 mW, 286,157 placed cells, coverage 98.1% and 95.4%, mutants 29 of 30 and 16 of 20. The clock report
was not run again, since the layout and its parasitics are those of ``runs/014``.
