Run record P1: peak power of release 1.2
========================================

This record breaks down the power of release 1.2 at the peak workload, for the engine
``ctr_engine`` and for the top ``davos_ctr`` with its four engines. It reads the two sign-off
folders of the clean-checkout ``make signoff`` of commit 4ceaa09 (release record R4, second
attempt), ``signoff/ctr_engine`` and ``signoff/davos_ctr-eco1`` of that build. Nothing was rerun.
The power comes from each folder's own power step (test ``workload``, mode func, corner typ,
137.5 MHz) with the pin activity of the workload simulation annotated on every pin. The figures
of R4 (41.5 mW and 192.2 mW) are the same run's.

``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv``,
``power/clocks.log`` (the run's own clock and sequential groups), ``activity/activity.tcl`` and
the layout netlist ``layout/final.v``. The top's ``instances.tsv`` lists ``u_engine0`` to
``u_engine3`` at 0 W, and the top's ``macro_power_mw`` is exactly four times the engine's
``power_mw`` (165.994 mW), so the engines enter the top's tables as that figure. The engine's
figures come from lines such as these::

    "power_mw": 41.49852417155536,
    "clock_power_mw": 6.573083423177195,
    u_context_ctrl.shadow[0][0]$_DFFE_PP_   sg13g2_sdfrbpq_1   5.225444056122797e-6   1.2019468975665859e-8   ...
    u_datapath_gate.u_cell   sg13g2_slgcp_1   3.95536426367471e-6   1.9768738184211543e-6   ...
    set "::so::activity(u_datapath_gate.u_cell.GCLK)" {2.57984e+08 0.469014}

Power by class
--------------

A cell is in the clock class if the run's clock group lists it, in the sequential class if the
sequential group lists it, and in the macro class if it is not a standard cell. Every row and
column agrees with ``report.json`` to 0.0001 mW at both levels. All figures are in mW.

.. table:: Engine ``ctr_engine``

   =============  ========  =========  =======  ======
   Class          Internal  Switching  Leakage  Total
   =============  ========  =========  =======  ======
   clock          1.964     4.609      0.0002   6.573
   sequential     19.068    1.252      0.0022   20.322
   combinational  3.004     5.956      0.0046   8.965
   macro          5.629     0.008      0.0005   5.638
   total          29.666    11.825     0.0076   41.499
   =============  ========  =========  =======  ======

.. table:: Top ``davos_ctr-eco1`` (the macro class is the four engines)

   =============  ========  =========  =======  =======
   Class          Internal  Switching  Leakage  Total
   =============  ========  =========  =======  =======
   clock          5.177     3.470      0.0009   8.647
   sequential     13.158    0.512      0.0034   13.673
   combinational  0.954     2.937      0.0036   3.894
   macro          0.000     0.000      0.0000   165.994
   total          19.288    6.918      0.0078   192.208
   =============  ========  =========  =======  =======

Half of the engine's power is sequential, and 94% of that is the internal power of the flops,
which is mostly clock-pin power.

Power by unit
-------------

Flops are placed in units by their hierarchical names. Combinational cells and buffers have flat
names, so each is given the unit that holds most of the first flops, SRAM pins and clock-gate
enables reached forward from its output (ties go to the unit listed first in the script). A cell
that reaches none takes the majority of the first flops behind its inputs, which was needed for 82
cells of the engine and 532 of the top. Cells of the clock group, including the clock gates and
the top's engine clock trunks, form the clock tree. Fill, decap, antenna, tie and spare cells
(with the spare flops) form the last unit. The units add up to ``power_mw`` at both levels with a
difference below 0.0001 mW.

.. table:: Units of the engine (41.499 mW) and the top (192.208 mW)

   ========================================  ======  =====  =  ===========================  =======  =====
   Engine unit                               mW      Share     Top unit                     mW       Share
   ========================================  ======  =====  =  ===========================  =======  =====
   clock tree                                6.573   15.8%     engines (4 x 41.499)         165.994  86.4%
   macros (three 2P SRAMs, one 1P SRAM)      5.638   13.6%     clock tree                   8.647    4.5%
   Farrow                                    5.057   12.2%     lane dispatch                7.102    3.7%
   slicer and phase detector                 3.530   8.5%      symbol arbiter               3.916    2.0%
   context controller                        3.445   8.3%      register file                1.943    1.0%
   derotator and sine-cosine table           3.040   7.3%      statistics                   1.867    1.0%
   Gardner and timing loop                   2.678   6.5%      frame dispatch               1.281    0.7%
   burst buffer                              2.449   5.9%      register port                0.540    0.3%
   symbol buffer                             1.805   4.3%      MBIST                        0.360    0.2%
   carrier loop                              1.792   4.3%      other (decap, tie, spare)    0.358    0.2%
   pilot estimate                            1.099   2.6%      enable/reset synchronizers   0.144    0.1%
   frame tracker                             0.948   2.3%      TAP                          0.057    0.0%
   statistics                                0.915   2.2%      buffers from port to port    0.000    0.0%
   carrier path control (cfg, flags, input)  0.775   1.9%
   pin registers and reset synchronizer      0.708   1.7%
   other (decap, tie, spare)                 0.419   1.0%
   BIST                                      0.334   0.8%
   PL descrambler                            0.293   0.7%
   ========================================  ======  =====  =  ===========================  =======  =====

The top's statistics unit is ``u_regfile.u_stats``, and its clock tree holds 1.420 mW of port
delay cells and 0.911 mW of engine clock trunks. The 76 top buffers that lie between ports only
draw no power in this workload.

Register banks
--------------

A bank is every flop of a name without its indices and its ``$`` suffix, so generate copies
merge. Its load fraction is the toggle rate of its Q pins over its clock's frequency. A load of an
equal value does not toggle Q, so this is a lower bound of the fraction of cycles in which the
bank takes a new value. "Clock open" is the toggle rate of the CLK pins over the clock's.

.. table:: The 20 largest banks of the engine by flop power

   ============================================  =====  =====  ==========  =========  ==========
   Bank                                          Flops  mW     Load, mean  Load, max  Clock open
   ============================================  =====  =====  ==========  =========  ==========
   ``u_context_ctrl.shadow``                     448    2.226  0.21%       0.60%      100.0%
   ``u_symbol_buffer.queue``                     144    0.732  3.00%       3.95%      100.0%
   ``u_burst_buffer.queue``                      108    0.578  6.33%       7.52%      100.0%
   ``u_timing_path.u_farrow.taps``               48     0.404  37.48%      43.54%     93.8%
   ``u_context_ctrl.u_sram.rdata``               64     0.375  0.00%       0.00%      100.0%
   ``u_carrier_path.u_engine_stats.status``      64     0.361  1.73%       3.20%      93.8%
   ``u_carrier_path.u_carrier_loop.phase``       32     0.262  33.91%      43.73%     93.8%
   ``u_context_ctrl.cfg_word``                   46     0.262  0.12%       0.67%      100.0%
   ``u_carrier_path.u_carrier_loop.correction``  32     0.256  29.73%      45.20%     93.8%
   ``u_timing_path.u_farrow.h3``                 30     0.229  34.95%      43.50%     93.8%
   ``u_timing_path.u_gardner.prod``              34     0.227  22.97%      26.23%     93.8%
   ``u_timing_path.u_farrow.h1``                 26     0.222  38.88%      43.73%     93.8%
   ``u_symbol_buffer.u_sram.b_rdata``            32     0.220  13.27%      21.83%     100.0%
   ``u_timing_path.u_farrow.h2``                 26     0.218  38.34%      43.33%     93.8%
   ``u_timing_path.u_farrow.k2``                 24     0.214  39.41%      43.15%     93.8%
   ``u_carrier_path.flags``                      39     0.212  2.09%       13.13%     93.8%
   ``u_timing_path.u_farrow.k3``                 24     0.211  39.38%      43.45%     93.8%
   ``u_timing_path.u_farrow.out_sample``         24     0.209  37.97%      43.50%     93.8%
   ``u_timing_path.u_farrow.k1``                 24     0.204  39.07%      43.35%     93.8%
   ``u_timing_path.u_farrow.k1_d2``              24     0.203  39.07%      43.35%     93.8%
   ============================================  =====  =====  ==========  =========  ==========

.. table:: The 10 largest banks of the top by flop power

   ======================================================  =====  =====  ==========  =========  ==========
   Bank                                                    Flops  mW     Load, mean  Load, max  Clock open
   ======================================================  =====  =====  ==========  =========  ==========
   ``u_lane_dispatch.g_lane.g_engine.g_entry.entry_bank``  1152   3.120  2.14%       5.39%      4.8%
   ``u_regfile.u_stats.collected``                         224    1.170  2.24%       2.73%      100.0%
   ``u_symbol_arbiter.g_engine.g_entry.entry_bank``        960    1.129  1.62%       2.28%      3.8%
   ``u_regfile.beats_left_data``                           160    0.955  0.91%       2.39%      100.0%
   ``u_symbol_arbiter.pin_entry``                          96     0.628  15.86%      19.95%     100.0%
   ``u_frame_dispatch.delivered``                          96     0.507  3.18%       19.13%     100.0%
   ``u_lane_dispatch.smp_i``                               32     0.357  37.97%      39.14%     100.0%
   ``u_lane_dispatch.smp_q``                               32     0.344  37.92%      39.31%     100.0%
   ``u_lane_dispatch.count``                               48     0.342  7.73%       49.22%     100.0%
   ``u_frame_dispatch.eng_frm_tag``                        48     0.267  0.01%       0.02%      100.0%
   ======================================================  =====  =====  ==========  =========  ==========

A flop of the engine whose data is constant still draws its clock-pin internal power. The 778
ungated ``sg13g2_sdfrbpq_1`` of the engine that load in under 1% of cycles draw 5.32 uW each on
average, and nine in ten of them 4.5 to 6.4 uW, depending on the value held and the scan input.
``u_context_ctrl.shadow`` has 448 flops whose Q toggles in 0.21% of cycles, and it draws
2.226 mW, 4.97 uW a flop, 5.4% of the engine.

The engine has one clock gate, ``u_datapath_gate``, in front of 1694 flops. Its GCLK toggles
2.580e8 times a second against 2.750e8 on ``clk``, so it is closed in only 6.2% of cycles. The
top's 144 clock gates are open in 0% to 9.6% of cycles (3.2% on average), and its largest banks
that run on the ungated clock are the statistics and register-file banks.

Every SRAM's MEN duty equals the duty of its own WEN or REN (42.7% for the three 2P macros, which
is the duty of ``sym_valid``). The 1P macro of the context controller is never enabled in this
workload and draws 0.004 mW. The SRAM enables are therefore already asserted only on an access,
and the macros (5.638 mW) offer little.

Recoverable causes
------------------

The saving of a bank is its flops x (1 - load fraction) x clock open x (5.32 uW at the clock pin
+ 2.10 uW of clock tree a sink). The second term is the engine's clock tree (6.573 mW) over its
3123 clock sinks, the share that a gate would stop below itself. For the SRAM read-data flops
the fraction kept is the read duty of their macro, and for the symbol-rate stages it is the
``sym_valid`` duty (42.7%). The load fraction is a lower bound, so these savings are upper bounds.
The gates' own power (5.9 uW each, like ``u_datapath_gate``) is not subtracted.

.. table:: Three largest recoverable causes

   =====================================================  =====  =================  ========
   Cause                                                  Flops  Saving per engine  Top, x 4
   =====================================================  =====  =================  ========
   configuration and once-a-burst banks, SRAM read data   731    5.08 mW (12.2%)    20.31 mW
   queues, slow statistics, frame and pilot banks         723    4.95 mW (11.9%)    19.80 mW
   symbol-rate stages clocked at every sample             667    2.61 mW (6.3%)     10.45 mW
   total                                                  2121   12.64 mW (30.5%)   50.55 mW
   =====================================================  =====  =================  ========

1. ``u_context_ctrl.shadow`` (3.32 mW), ``u_context_ctrl.cfg_word`` (0.34 mW) and
   ``u_carrier_path.cfg`` (0.26 mW) load once a burst or on configuration, and
   ``u_carrier_path.flags`` (0.27 mW) holds values that change once a burst. The read-data flops
   of ``ctr_sram_1p`` and ``ctr_sram_2p`` have no enable and load every cycle. The three 2P
   wrappers are read in 42.7% of cycles (0.14 mW each), and the 1P wrapper's 64 flops are never
   read in this workload (0.48 mW).
2. The queue registers of the symbol buffer (144 flops, 1.04 mW) and the burst buffer (108 flops,
   0.75 mW) load one entry at a time in 3.0% and 6.3% of cycles. The statistics (``status``,
   ``energy_sum``), frame tracker (``entry``, ``frame_len``, ``pos``) and pilot estimate
   (``rotation``, sums, magnitudes) banks load in under 11% of cycles and account for the rest.
3. The derotator, slicer, phase detector, carrier loop and Gardner stages load at most once a
   symbol but run on the datapath clock, which is open in 93.8% of cycles. A symbol strobe would
   hold them in the 57.3% of cycles without a symbol.

At 137.5 MHz the three together would bring the engine from 41.5 mW to about 28.9 mW and the top
from 192.2 mW to about 141.7 mW. The 71 spare flops of the engine are on the clock too, at 0.42 mW
less than any of the three.

Regenerating the tables
-----------------------

The tables above and the full cause lists are in the generated file ``runs/p1_power_tables.txt``.
From the repository, with ``BUILD`` the build folder of the clean checkout
(``/var/cache/davos_ctr/rel5_build`` for this record), run::

    python3 scripts/power_breakdown.py -o runs/p1_power_tables.txt \
        BUILD/signoff/ctr_engine BUILD/signoff/davos_ctr-eco1

The script takes 4 s and does not call OpenROAD.

Not checked
-----------

- The savings were not measured. No clock gate was added and no workload was rerun, and the
  savings assume that the clock tree below a gate scales with its sinks.
- The load fraction counts Q toggles only. Loads of an equal value are not seen, so a bank's
  true load fraction can be higher and its saving lower.
- Only the typical corner and the one workload of each level were read. The top's figure rests on
  the engine's, which the top run does not recompute.
