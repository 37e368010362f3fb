A bench case for the second inner solver's top coefficient, and a second whole sign-off run
============================================================================================

The layout is unchanged: build ``efec23`` under ``build/efec``, the flow of ``4b5b58f`` on the RTL of
``a93d744`` (``runs/009``). This record covers the bench change of ``3ea9374``, which mutant 1 asked for,
and the whole sign-off run of the tree of ``c889c02`` that followed it.

Mutant 1
--------

Mutant 1 (``rtl/gf11_pkg.sv:32``) survived the runs of ``runs/010`` and ``runs/011``, also after
``594884e`` had sent the second inner key-equation solver codewords. Traced in the mutated netlist that
sign-off writes for its mutant bench (``mutants/mutated.v``): the mutated multiplexer belongs to the
reduction step at x^15 of one product, and the registers in its fan-in cone are ``gamma`` (set to 1 at a
start) and the slice of ``sigma`` that holds the top coefficient. The mutant is in ``gamma`` times
``sigma[8]`` in the second solver's ``next_sigma[8]``; it forces one of the step's two lower taps (x^6 or
x^4; the netlist's names do not say which) to 0 where the step would set it.

``sigma[8]`` is nonzero at the start of an iteration only when the locator has reached degree 8 before the
last of the eight iterations. With eight errors the locator usually gains a degree an iteration and
reaches 8 only in the last, after which nothing multiplies ``sigma[8]``. A zero discrepancy in an earlier
iteration reaches degree 8 one iteration sooner: 4 of 20,000 random patterns of eight errors did, in a
copy of the solver's iteration in Python checked against the model's decoder. None of the bench's
codewords did, in either solver.

Runs of the whole run's compiled mutant bench, with ``+signoff_mutant=1`` and the runs ``workload``,
``uncorrectable``, ``burst`` and ``otu2`` at Verilator seeds 1 to 8 (32 runs), all passed: no random draw
of the bench's reaches the step.

The bench change (``3ea9374``)
------------------------------

``scripts/gen_locator_cases.py`` searches random patterns of eight errors in an inner codeword's
information bits (fixed seed) for those whose locator reaches degree 8 before the last iteration and whose
top-coefficient product in the last iteration takes the step at x^15 with both lower taps at 0 (2 of
29,023 patterns), checks each against the model's decoder, and writes ``tb/locator_cases.svh``. The
``uncorrectable`` run sends each pattern in inner codeword 4 of its own row (15 and 17 rows after the
run's first error row), behind one error in codeword 3, so that the first solver is busy when codeword 4
is dispatched.

Placement of the cases: with both patterns in one row (codewords 4 and 10, behind 3 and 9), codeword 10
was dropped by the inner budget (log status 3) on the unmutated RTL, since four codewords of one row with
errors are more than the specified load allows the Chien bank to finish; that version was not committed.
In rows 10 and 11 after the first error row, a hand-made mutant did not fail on the first case, which
the first solver evidently took there; rows 15 and 17 carry no other errors.

Seen before committing, with the bench built as sign-off builds it (Verilator, seed 1):

* the RTL passes all eleven runs, and ``uncorrectable`` also at seeds 2 to 6;
* a copy of the RTL in a scratch folder, with a parameter that forces the x^6 (or the x^4) tap of that
  step to 0 in the second solver's ``gamma`` times ``sigma[8]`` only, passes ``uncorrectable`` with the
  bench of ``594884e`` (unchanged up to ``75d0c2b``) and fails it with the new bench: 21 failures each, among
  them both cases' codewords logged as uncorrectable (``0x40340002`` and ``0x40540002``) and 18
  mismatched words. The copy was not committed;
* ``tests/model/test_locator_cases.py`` checks the committed file against the generator's output and each
  case against the model's decoder; changing one offset in the file made two of its three tests fail.

Sign-off's design, bench, coverage (``so-func30``) and gatesim (``so-gatesim30``) groups passed with this
bench before the whole run: coverage 98.1% of lines and 95.4% of branches, gatesim 22 of 22.
A run of the mutant group alone with this bench (``so-mut30``) was started and stopped by hand after
about five minutes, in its compile, when a whole run (below), which holds the mutant check too, was
started in its place; it gave no result.

Survivor 107
------------

``runs/011`` gives a reading of the RTL. Runs of the whole run's compiled mutant bench with
``+signoff_mutant=107`` (and 90 and 109), in ``workload``, ``uncorrectable``, ``burst``, ``otu2``,
``lock`` and ``slip`` at seeds 1 to 6 (108 runs), all passed. It stays a survivor, with no run that
catches it.

The second whole run
--------------------

``signoff run signoff/efec.toml -j 14`` on the tree of ``c889c02`` (no ``--record``, so the record check
compared this run's figures with ``runs/signoff.csv``), from 06:10 to 07:34 (84 minutes; the routing
check, last, ended 4,980 s in). Memory peaked at 48.3 GB and swap at 48.6 GB, with the swap files of
``runs/011`` in place.

Verdict: ``SIGNOFF PASS efec: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

The run's check lines as it printed them; the notes are those of ``runs/011``, but for the mutant check,
whose notes now name five survivors::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  bench        17 of 17 items passed, 138 s
    PASS  structure    7 of 7 items passed, 182 s
    PASS  antenna      1 of 1 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  gatesim      22 of 22 items passed, 804 s
    PASS  grid         7 of 7 items passed, 1098 s
    PASS  crossings    11 of 11 items passed, 1495 s
    PASS  placement    3 of 3 items passed, 1725 s
    PASS  macros       11 of 11 items passed, 1728 s
    PASS  parasitics   3 of 3 items passed, 2004 s
    PASS  electrical   28 of 28 items passed, 2004 s
    PASS  corners      15 of 15 items passed, 2016 s
    PASS  slack        63 of 63 items passed, 2020 s
    PASS  power        5 of 5 items passed, 2082 s
    PASS  drc          3 of 3 items passed, 2502 s
    PASS  lvs          11 of 11 items passed, 2517 s
    PASS  mutants      2 of 2 items passed, 3118 s
    PASS  rtl          7 of 7 items passed, 3440 s
    PASS  exceptions   3 of 3 items passed, 3842 s
    PASS  constrained  26 of 26 items passed, 3844 s
    PASS  clocks       21 of 21 items passed, 3844 s
    PASS  sdc          32 of 32 items passed, 3845 s
    PASS  ir           2 of 2 items passed, 3870 s
    PASS  routing      6 of 6 items passed, 4980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS efec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the record check lies within 2% of ``runs/signoff.csv`` (16 of 16 items; the figures are
equal, as the layout is the same). Slack is that of ``runs/011`` at every mode and corner (worst setup
+0.044 ns, ``otu3`` slow; worst hold +0.054 ns, fast). Coverage is 98.1% of lines (2,429 of 2,476) and
95.4% of branches (787 of 825).

Mutants, same draw: 29 of 30 caught (96.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%; 2 more
proved equivalent). Mutant 1 is caught by ``test=uncorrectable``. The survivors are 25, 90, 104, 107 and
109, as ``runs/010`` and ``runs/011`` give them.
