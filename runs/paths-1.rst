paths-1: worst paths of the so-eco1 layout by class
===================================================

We listed the worst endpoints of the routed block that the sign-off run so-eco1 passed
(``signoff run signoff/dunnock_pwl.toml --only slack,electrical``, both checks PASS, setup +25.7 ps,
hold +14.4 ps). The layout is ``build/pnr/final.def`` with sha256
``775e268f2467b9e2f1a8e3ef1a48aaed6d30c58c2c914c4807fda0ed6c652ece``, built from commit 6afed06
with the scan-enable tree and the hold ECO stage, which commits 6e79cc3 and 42ac93d then took in. Each list ran
in a timer session of its own with one corner loaded, the mode's SDC, its OCV derates and the
parasitics that so-eco1 extracted for that corner. The record can be made again with::

    make worst-paths PATHS_DIR=/var/cache/dunnock_pwl/paths/out \
      PATHS_SPEF_DIR=/var/cache/dunnock_pwl/so-eco1/parasitics \
      PATHS_SIGNOFF_REPORT=/var/cache/dunnock_pwl/so-eco1/report.json

It took 44 s for the three lists. The summary is ``summary.txt`` in that folder, next to the full
report lines (``LIST.rpt``) and the table of every endpoint (``LIST.tsv``). The summary stops unless
the layout's hash is one that the sign-off report lists and each worst slack lies within 3 ps of the
sign-off figure, so that we know the sessions read the same layout and parasitics.

======================= ========= ============ ============
List                    Endpoints This session so-eco1
======================= ========= ============ ============
setup, ``func``, SS     40,814    +25.61 ps    +25.67 ps
hold, ``func``, FF      40,812    +14.36 ps    +14.35 ps
hold, ``shift``, FF     40,812    +14.36 ps    +14.35 ps
======================= ========= ============ ============

Classes
-------

Each endpoint is classed by its own worst path, by the first rule that matches:

============================ ==================================================================
Class                        Path
============================ ==================================================================
scan                         starts at ``scan_in``, ends at ``scan_out`` or at a flop's SI pin
port                         starts or ends at any other port
clk/aclk                     launched and captured by different clocks
macro write                  ends at a macro pin (address, enables or write data)
macro read                   starts at a macro
breakpoint/re-solve          starts, ends or passes through ``u_check`` or ``u_segments``
FMA, reciprocal              ends, or else starts, in ``u_solver.u_fma`` or ``u_solver.u_recip``
other: UNIT                  everything else, by the unit of its endpoint
============================ ==================================================================

Setup at SS, mode func
----------------------

The reciprocal sets the setup margin. All ten worst endpoints are in its carry-save sum, nine of
them from the sign of stage 3 into the sum of stage 5 in lanes 1 and 2:

======== ========== ===== ================================================ =============================================
Slack ps Class      Cells Endpoint (``g_lane[N].u_lane.u_solver.u_recip``) Startpoint
======== ========== ===== ================================================ =============================================
+25.61   reciprocal 25    lane 1 ``stage_sum[5][15]/D``                    lane 1 ``g_stage[3].negative[0]/QN``
+26.88   reciprocal 24    lane 2 ``stage_sum[5][11]/D``                    lane 2 ``g_stage[3].negative[0]/QN``
+29.29   reciprocal 24    lane 2 ``stage_sum[5][16]/D``                    lane 2 ``g_stage[3].negative[0]/QN``
+30.08   reciprocal 27    lane 1 ``g_stage[3].negative[0]/D``              lane 1 ``stage_sum[3][22]/QN``
+30.91   reciprocal 27    lane 2 ``g_stage[3].negative[0]/D``              lane 2 ``stage_sum[3][22]/QN``
+31.80   reciprocal 24    lane 2 ``stage_sum[5][2]/D``                     lane 2 ``g_stage[3].negative[0]/QN``
+31.97   reciprocal 24    lane 2 ``stage_sum[5][18]/D``                    lane 2 ``g_stage[3].negative[0]/QN``
+32.56   reciprocal 24    lane 2 ``stage_sum[5][7]/D``                     lane 2 ``g_stage[3].negative[0]/QN``
+32.92   reciprocal 24    lane 2 ``stage_sum[5][14]/D``                    lane 2 ``g_stage[3].negative[0]/QN``
+33.10   reciprocal 21    lane 0 ``stage_sum[5][19]/D``                    lane 0 ``stage_fraction[4][22]/QN``
======== ========== ===== ================================================ =============================================

The worst path is logic alone. Its launch and capture clocks differ by 4.4 ps once the common path
is credited (285.9 + 42.0 against 332.3), and the capturing flop is an RVT ``SDFHx1`` with 34.7 ps of
setup::

    Startpoint: g_lane[1].u_lane.u_solver.u_recip.g_stage[3].negative[0]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_solver.u_recip.stage_sum[5][15]$_DFF_P_
                      332.3  332.3   clock network delay (propagated)
     5  4.1  54.3  68.7  401.0 ^ g_lane[1]...negative[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     1  0.6  63.4  32.8 1059.5 ^ g_lane[1]...u_recip._6224_/CON (FAx1_ASAP7_75t_R)
     1  0.6  50.2  29.2 1088.6 v g_lane[1]...u_recip._6224_/SN (FAx1_ASAP7_75t_R)
     1  0.7  24.5  22.4 1111.0 ^ g_lane[1]...u_recip._6226_/Y (INVx1_ASAP7_75t_R)
                      285.9 1155.4   clock network delay (propagated)
                       42.0 1171.4   clock reconvergence pessimism
                      -34.7 1136.7   library setup time
                              25.6   slack (MET)

The worst endpoint of each class at SS:

======================= ======== ============= =================================================
Class                   Slack ps Endpoints     Worst endpoint
======================= ======== ============= =================================================
reciprocal              +25.61   2,844 (73)    lane 1 ``u_recip.stage_sum[5][15]/D``
FMA                     +35.36   3,348 (46)    lane 0 ``u_fma.sum_2[11]/D``
port                    +45.98   1,013 (1)     ``u_reset.u_core_sync.stage1/D`` from ``rst_n``
breakpoint/re-solve     +74.71   527           lane 1 ``u_solver.formation_active/D``
scan                    +105.45  19,287        ``scan_out[15]``
clk/aclk                +132.74  101           ``u_axi.axi_rdata[29]/D``
macro write             +149.08  1,776         lane 2 ``g_macro[6].u_sram.u_macro/we_in``
macro read              +334.13  4,608         lane 2 ``u_segments.g_port[2].up_value[4]/D``
======================= ======== ============= =================================================

The count in parentheses is the number of endpoints under 50 ps. The other classes (solver control,
registers, input, output, lane, matrix load, lane control and reset) have no endpoint under 83 ps.

Hold at FF, modes func and shift
--------------------------------

The two hold lists are the same endpoint for endpoint. Both modes give every input a minimum delay
of 0, and the hold checks of the scan flops on D and SI do not depend on ``scan_en``. Scan sets the
hold margin. The ten worst endpoints are all chain hops that run straight from one flop's QN to the
next flop's SI, with no cell between them:

======== ===== ===== ======================================================= ======================================
Slack ps Class Cells Endpoint (``g_lane[N].u_lane``)                         Startpoint
======== ===== ===== ======================================================= ======================================
+14.36   scan  0     lane 2 ``u_segments.g_port[5].down_value[37]/SI``       ``g_port[4].down_value[43]/QN``
+14.37   scan  0     lane 1 ``u_segments.g_port[5].up_value[7]/SI``          ``g_port[4].present_value[79]/QN``
+14.46   scan  0     lane 1 ``u_solver.currents[110]/SI``                    ``u_solver.currents[71]/QN``
+14.61   scan  0     lane 1 ``u_segments.g_port[4].present_value[66]/SI``    ``g_port[0].present_value[66]/QN``
+14.69   scan  0     lane 1 ``u_segments.g_port[4].present_value[86]/SI``    ``g_port[0].present_value[81]/QN``
+14.83   scan  0     lane 1 ``u_segments.g_port[1].present_value[10]/SI``    ``g_port[1].present_value[11]/QN``
+14.88   scan  0     lane 1 ``u_recip.g_stage[1].positive[0]/SI``            ``u_recip.stage_sum[2][20]/QN``
+15.16   scan  0     lane 2 ``u_fma.b_1[9]/SI``                              ``u_fma.b_1[10]/QN``
+15.25   scan  0     lane 0 ``u_fma.b_1[14]/SI``                             ``u_fma.b_1[12]/QN``
+15.29   scan  0     lane 0 ``u_fma.b_1[15]/SI``                             ``u_fma.a_1[10]/QN``
======== ===== ===== ======================================================= ======================================

On the worst hop the capturing flop's clock arrives 8.0 ps after the launching flop's once the
common path is credited (202.3 - 19.8 - 174.5). With 8 ps of uncertainty and 5 ps of hold, that
leaves the flop's own 35.3 ps from clock to QN to cover 21 ps::

    Startpoint: g_lane[2].u_lane.u_segments.g_port[4].down_value[43]$_DFF_P_
    Endpoint: g_lane[2].u_lane.u_segments.g_port[5].down_value[37]$_DFF_P_
                      174.5  174.5   clock network delay (propagated)
     2  1.2  16.0  35.3  209.8 v g_lane[2]...down_value[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               16.0   0.1  209.8 v g_lane[2]...down_value[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                      202.3  202.3   clock network delay (propagated)
                        8.0  210.3   clock uncertainty
                      -19.8  190.5   clock reconvergence pessimism
                        5.0  195.5   library hold time
                              14.4   slack (MET)

The worst endpoint of each class at FF, the same in both modes:

======================= ======== ============== ===============================================
Class                   Slack ps Endpoints      Worst endpoint
======================= ======== ============== ===============================================
scan                    +14.36   19,287 (1,019) lane 2 ``u_segments.g_port[5].down_value[37]/SI``
port                    +15.99   976 (40)       ``u_axi.write_data[15]/D`` from ``axi_wdata[15]``
reciprocal              +19.99   2,271 (1)      lane 1 ``u_recip.stage_exponent[5][3]/D``
FMA                     +21.09   3,675          lane 2 ``u_fma.tag_5[4]/D``
breakpoint/re-solve     +23.93   570            lane 0 ``u_ctrl.result[228]/D``
macro write             +29.87   1,776          lane 0 ``g_macro[7].u_sram.u_macro/wd_in[51]``
clk/aclk                +32.04   155            ``u_regs.access_data[25]/D``
macro read              +134.15  4,623          lane 1 ``u_segments.g_port[2].present_value[14]/D``
======================= ======== ============== ===============================================

Here the count in parentheses is the number of endpoints under 20 ps. Of the 1,019 scan endpoints,
988 are direct hops. The worst port is an AXI write data input, which already passes through a hold
buffer. Its capturing flop is clocked 24.6 ps after the mean ``aclk`` arrival that the input delay
counts from. The reset synchronizer's second stage (+19.48 ps) is the only other endpoint under 20 ps.

Macro paths
-----------

The figures below are estimates, because the fakeram_256x64 SRAM has a typical view only. The SDC
derates its cell delays to 0.90 and 1.10 and its setup check to 1.10. Without that derate the macro
keeps the design's own 0.95 and 1.05.

============================== ================= ==================== ==========
Macro paths                    With macro derate Without macro derate Endpoints
============================== ================= ==================== ==========
read, setup at SS              +257.64 ps        +268.54 ps           8,256
write, setup at SS             +149.08 ps        +154.08 ps           1,776
read, hold at FF               +134.15 ps        +145.05 ps           8,256
write, hold at FF              +29.87 ps         +29.87 ps            1,776
============================== ================= ==================== ==========

The worst read ends at ``g_lane[0].u_lane.table_read_data[36]`` (setup) and at
``g_lane[1].u_lane.u_segments.g_port[2].present_value[14]`` (hold). The worst write in setup is the
write enable of lane 2's macro 6 from ``u_matrix.matrix_read``. The write hold margin does not move,
because the derate touches no arc of that path and the SDC derates only the macro's late check.

What would buy margin next
--------------------------

For setup, the next step is a threshold swap on the reciprocal and FMA paths. We tried it in a
scratch timer session at SS (``/var/cache/dunnock_pwl/paths/whatif/swap_logic_SS.log``). The 210
RVT and LVT logic cells on the paths of the 39 endpoints under 40 ps were replaced by their SLVT
twins, with the flops left as they were. Setup went from +25.61 to +32.45 ps. At FF
(``swap_logic_FF.log``) hold stayed at +14.36 ps, and those endpoints kept at least +41.6 ps. The
SLVT share would rise from 7.6% to about 7.8% of the standard cells (limit 32%). After the swap
the limit is the reciprocal's stage 3 sign (``g_stage[3].negative[0]``, +32.45 ps, already SLVT
throughout) and the FMA's second stage (``sum_2``, +38.5 ps). Swapping the flops as well
(``swap_SS.log``, ``swap_FF.log``) gave no more setup and lost 2.7 ps of hold, because a faster QN
shortens the chain hops that leave those flops.

For hold, the margin sits on the direct chain hops. A delay cell on each hop under 20 ps costs no
timing, since shift setup has 6.5 ns of slack, but it costs about a thousand cells. Ordering the
chains so that neighbouring flops share a leaf buffer would take away most of the 8 ps of skew on
these hops without adding cells. The AXI write data inputs come next, at +16.0 ps.

Not checked
-----------

The swap was timed only, with the routed parasitics kept and no ECO, extraction or sign-off run
on it. The lists cover setup at SS and hold at FF. Hold at SS, setup at FF and the typical corner
were not listed. Setup in shift mode is not listed either, because sign-off gives it +6,565 ps
(``setup_slack_shift_SS_ns``). An endpoint's class follows its own worst path, so the macro
classes above can be milder than the macro path table, whose paths end at endpoints that other
paths already limit.
