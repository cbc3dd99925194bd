.. ===========================================================================
.. 2026-12-22_release_2_0.rst: record and release runs of release 2.0
.. ===========================================================================

==============================================
Release 2.0: production respin
==============================================

1 Scope
=======

Release 2.0 is rebuilt from synthesis with the access-turn patch of
release 1.3 merged into the RTL, the register-port rules of the
implementation plan, section 11.2, balanced scan chains, 55 spare groups
and a timed capture mode. The outline, pins, macro places and trunk plan
are those of release 1.3. This record gives the runs of the release, its
figures against release 1.3 and what failed on the way. The chains and
spares are described in the record "Release 2.0: balanced scan chains and
spares", and the register-port faults S1 to S5 with their tests in the
design review, section 5.

2 Runs
======

The runs of the release are given in the following table. Each is
``make signoff`` from a clean clone of the commit named, with the build
folder on a local disk, at eight threads a layout stage.

=====  =======  ===========================  ==============================  =======
Run    Commit   Flags                        Verdict and own checks          Time
=====  =======  ===========================  ==============================  =======
so17   530ecc4  ``--record``                 SIGNOFF PASS, check-views FAIL  76 min
so18   6d3be92  ``--record``                 SIGNOFF PASS, all checks pass   33 min
so19   f735994  ``--release``                SIGNOFF PASS, all checks pass   36 min
=====  =======  ===========================  ==============================  =======

Run so17's build folder and its figures were not kept, so its row rests
on its log as read while the run ended. Its layout was rebuilt from the
same commit in the working build and gave the same view-check miss,
given below. Run so18 wrote the figures in runs/signoff.csv, which commit
f735994 holds with the layout picture. Run so19 applied the release bars
and compared its 21 figures with that file: ``PASS  record  21 of 21
items passed`` and ``SIGNOFF PASS inkster_fhi: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with the same own-check lines as run
so18 (``bench-long`` 0.8 s and 2.3 s).

The sign-off lines of run so18::

  PASS  slack        63 of 63 items passed, 467 s
  PASS  drc          3 of 3 items passed, 543 s
  PASS  mutants      2 of 2 items passed, 600 s
  PASS  faults       51 of 51 items passed, 442 s
  SIGNOFF PASS inkster_fhi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the worst items of its ``slack`` check::

  setup/func/SS      0.030941 ns  u_lane[4].u_reencode.u_fcs.in_frame$_SDFFE_PP0P_/QN
                                  to u_lane[4].u_reencode.u_fcs.crc_seed[25]$_DFFE_PP_/D
  hold/func/FF       0.010296 ns  u_lane[5].u_impair.out_lock_n$_DFF_P_/QN
                                  to u_lane[5].u_impair.out_data_n[60]$_SDFF_PP1_/SI
  hold/shift/FF      0.007579 ns  rx_valid[1] to u_lane[1].u_aligner.rx_word_valid$_SDFF_PP0_/D
  hold/capture/FF    0.007579 ns  rx_valid[1] to u_lane[1].u_aligner.rx_word_valid$_SDFF_PP0_/D
  setup/capture/SS   4.6637 ns    cfg_addr[15] to u_shared.u_cdc.request_bus[15]$_SDFFE_PP0P_/D

The own checks of the same call::

  check_floorplan: PASS
  PASS  insertion to every register and macro: at most 322.9 ps (limit 350)
  PASS  all sinks: within 44.3 ps, 278.6 to 322.9 (limit 80)
  PASS  gate outputs: within 2.2 ps (limit 30)
  PASS  gated share of clk_core registers: 99.8% (12386 of 12414 behind 7 gates, limit 90%)
  PASS  SLVT share: 0.0% (0 of 76424 cells, limit 32%)
  SCAN SIM PASS  12 chains, 13033 scan registers, every one but the spares in exactly one chain
  IDLE POWER PASS  idle is 3.70% of the workload's standard-cell power, limit 15%
  XPROP PASS
  VIEWS PASS
  bench-long: codeword_wrap ran 0.7 s
  bench-long: frame_count_wrap ran 2.0 s

3 Figures against release 1.3
=============================

The figures of run so18 are given in the following table beside those of
the ECO design of release 1.3 in run so16. Slacks are the sign-off
command's, with extracted wires.

=======================================  ====================  ====================
Figure                                   1.3, so16             2.0, so18
=======================================  ====================  ====================
cells at synthesis (size check)          62,410                62,548
registers                                -                     13,039
utilization at the floorplan             53.8%                 53.9%, 54.2% with
                                                               the spares
standard-cell area at finish             11,279.8 um2          11,487.8 um2
routed wire                              948,611 um            1,021,500 um
timed endpoints, all modes               54,974                82,863
timing exceptions                        36                    52
worst setup, SS                          +30.6 ps              +30.9 ps
worst hold, FF                           +5.7 ps               +7.6 ps
``clk_core`` insertion, SS               314.7 ps              322.9 ps
skew over all sinks, SS                  39.7 ps               44.3 ps
registers die-wide, SS                   17.5 ps               27.1 ps
macro clock lead, SS                     23.4 to 26.2 ps       24.1 to 26.3 ps
regional gate outputs, SS                2.1 ps                2.2 ps
gated share                              99.8%                 99.8%
idle power ratio                         3.26%                 3.70%
workload / idle standard-cell power, TT  -                     36.975 / 1.368 mW
static IR drop, VDD / VSS                1.79% / 1.95%         1.79% / 1.96%
workload power, TT                       86.78 mW              87.20 mW
mutation draws, all / control            27 of 30, 19 of 20    26 of 30, 19 of 20
coverage, lines / branches               99.8% / 99.1%         99.8% / 99.1%
longest scan chain                       1,904                 1,242
=======================================  ====================  ====================

No figure moves by more than its noise as the release sets it: setup by
+0.3 ps and hold by +1.9 ps (noise 5 ps), the insertion by +8.2 ps (noise
10 ps) and the idle ratio by +0.44 points (noise 0.5). Where the figures
move, what was read is the following.

* The worst setup path is now in lane 4's FCS, from ``in_frame`` to
  ``crc_seed[25]``, through 18 cells. Its capture flop is clocked 49 ps
  before its launch flop (265.5 against 314.9 ps in the finish stage's
  report). The record of release 1.3 does not name its worst path, so the
  two paths were not compared.
* The worst hold at FF is now in the shift and capture modes, from the
  port ``rx_valid[1]`` into lane 1's aligner. The functional mode's worst
  hold at FF is +10.3 ps.
* The timed endpoints and the exceptions grew with the capture mode,
  which times every endpoint of the shift mode again at SS, TT and FF.
* The registers' die-wide spread grew from 17.5 to 27.1 ps, within its
  limit of 50 ps. The chains now cross regions, and the placement of the
  flops changed with the new netlist and the fixed spare groups; the
  trees were not compared region by region.
* The routed wire grew by 7.7%, with the new scan links across regions
  and the tie wiring of the 55 spare groups among the changes. Their
  shares were not measured apart.
* The idle standard-cell power grew from 1.190 to 1.368 mW. The spare
  cells' leakage and the 60 new registers count in it; their shares were
  not measured apart.

The flow's own final timing (build/flow/6_final_timing.txt) reads
+24.6 ps of setup at SS and +9.9 ps of hold at FF for the same layout.
It is the finish stage's report, with the flow's settings, and the table
above gives the sign-off command's figures.

4 What failed on the way
========================

* **View check of run so17.** ``make check-views`` failed the SS model's
  clock-to-output arcs of ``tx_valid`` by more than its 5 ps limit::

    ss  tx_valid   late       507.51    507.10    0.41    12   -5.57  tx_valid[0] rise      FAIL
    ss  tx_valid   early      420.74    422.09   -1.35    12   -6.24  tx_valid[0] rise      FAIL

  The driver of ``tx_valid[0]`` stands far from its pin, and the model
  carries that wire as a pin capacitance of 1.78 fF, which the chip's
  timer adds to the port's load (a one-instance top read into the timer
  with the SS model gave 6.78 fF on the net and 468.89 and 439.06 ps for
  the late and early rise, against 468.28 and 439.14 ps of the routed
  block). The check read the tables at the port's load of 5 fF alone.
  It now reads them at the load plus the pin's capacitance, and every
  output agrees within 1 ps at both corners. A new bad case, the FF
  model's ``tx_valid[0]`` capacitance raised to 20 fF, must fail
  ``make check-views-bad``, and did. The views themselves were not
  changed.
* **Scan shift through a closed gate.** The first shift simulation of the
  chains across regions passed a chain behind a closed gate; its run time
  was doubled (record "Release 2.0: balanced scan chains and spares",
  section 4).
* **Turn flipped at every acknowledge.** The plan's one-bit turn would
  have taken a swap after an ``ID`` read and the same swap as a repeat
  (design review, section 5, row S5); it was found while the RTL was
  written and fixed before any layout run.
* **Mutant survivors.** The default draw leaves survivors 24 and 29, new
  with this RTL; both are argued equivalent, not proved (README, open
  items).
