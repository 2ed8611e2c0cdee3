Own target checks on the final databases
========================================

These are the project's scripts that ``make targets`` runs, read on the lane of ``route-6``
(finished again from its route) and the top of ``route-4`` with its timing ECO ``eco-3`` (built
on route-6's views; its GDS holds the lane of ``route-6``), with the netlists and extracted
parasitics that the whole sign-off runs of both levels wrote. Each excerpt is cut from the
script's own output. The figures of the previous pair (the same lane in the top of ``route-4``
before its ECO) are given where they changed.

Flat timing
-----------

``scripts/targets/flat_timing.py --stage final`` reads both levels' final netlists, links the
four lane copies into the top, reads each copy's parasitics with ``-path`` and times the whole
block in both modes at SS and FF (10 minutes):

.. code-block:: text

   mode   corner  check  WNS (ps)  TNS (ps)  failing  result  worst endpoint
   -----  ------  -----  --------  --------  -------  ------  -----------------------------------------------------------------------------
   func   SS      setup  -96.8     -4298.0   115      FAIL    top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   func   SS      hold   19.8      0.0       0        ok      u_lane2 -> u_lane2, u_lane2/u_stage/g_buffer[3].g_slot[5].value[2]$_DFF_P_/SI
   func   FF      setup  153.9     0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   func   FF      hold   -9.1      -21.4     14       FAIL    u_lane3 -> top, scan_out[60]
   shift  SS      setup  5066.2    0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   shift  SS      hold   19.8      0.0       0        ok      u_lane2 -> u_lane2, u_lane2/u_stage/g_buffer[3].g_slot[5].value[2]$_DFF_P_/SI
   shift  FF      setup  5317.0    0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   shift  FF      hold   -9.1      -21.4     14       FAIL    u_lane3 -> top, scan_out[60]

The functional mode misses setup on 115 endpoints (-96.8 ps at worst; -104.4 ps before the top's
ECO). Of the 50 worst paths that the script lists, 46 run from the top's ``scan_in`` ports to
the first scan flop of a lane chain, a port register on the lane's early branch, and four are
the lanes' pool read (-39.9 ps in each copy, as in the lane's own sign-off); the other 65 failing
endpoints were not listed or read. The scan-shift mode, whose clock is slow, meets the scan
paths by over 5 ns. The functional mode holds ``scan_en`` at 0, so these paths are not
functional, but the constraints do not exclude them and they count here as misses. The cause is
the budgets: the top's SDC times its core ``scan_in`` ports at 376 ps from the mean arrival of
its registers, and the lane's SDC gives its own ``scan_in`` pins another 376 ps from its clock
pin, where about ten hold buffers sit ahead of the first chain flop; flat timing sees both in
one path.

.. code-block:: text

   slack  clock     partitions      startpoint   endpoint
   -----  --------  --------------  -----------  ------------------------------------------------
   -96.8  core_clk  top -> u_lane3  scan_in[56]  u_lane3/answer_port[2]$_DFF_P_/SI
   -89.8  core_clk  top -> u_lane3  scan_in[61]  u_lane3/u_packer/q_port[0]$_SDFFE_PN0P_/SI
   -88.1  core_clk  top -> u_lane1  scan_in[16]  u_lane1/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI
   -86.1  core_clk  top -> u_lane1  scan_in[29]  u_lane1/u_packer/q_port[0]$_SDFFE_PN0P_/SI
   -84.7  core_clk  top -> u_lane3  scan_in[59]  u_lane3/u_regs/cfg_rdata[17]$_SDFFE_PN0P_/SI

Hold at FF misses on 14 endpoints: a lane port register into the top's scan outputs (up to
9.1 ps) and the pool's scan hops that the lane's sign-off reports (1.6 ps). The two
``u_framer`` paths that missed before the top's ECO now meet:

.. code-block:: text

   slack  clock     partitions          startpoint                                                  endpoint
   -----  --------  ------------------  ----------------------------------------------------------  -----------------------------------------------------------
   -9.1   core_clk  u_lane3 -> top      u_lane3/u_packer/q_port[1]$_SDFFE_PN0P_/QN                  scan_out[60]
   -2.3   core_clk  u_lane3 -> top      u_lane3/answer_row[38]$_DFF_P_/QN                           scan_out[49]
   -1.6   core_clk  u_lane3 -> u_lane3  u_lane3/u_stage/g_buffer[5].prb[5]$_DFF_P_/QN               u_lane3/u_stage/g_buffer[14].g_slot[7].value[16]$_DFF_P_/SI
   -0.6   core_clk  u_lane0 -> u_lane0  u_lane0/u_stage/g_buffer[0].g_slot[6].value[12]$_DFF_P_/QN  u_lane0/u_stage/g_buffer[10].g_slot[5].value[12]$_DFF_P_/SI

Clock tree
----------

``scripts/targets/clock_tree.py --stage final`` reads core_clk arrivals on the same flat
netlist at SS, TT and FF:

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   ------  --------------  -----  -----  ------  ----------------------------------------------------------------------------
   SS      lane insertion  545.5  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   SS      top insertion   473.8  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_
   SS      skew            175.3  80     FAIL    u_lane0 core_clk
   SS      cross skew      109.4  100    FAIL    u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_
   TT      lane insertion  455.9  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   TT      top insertion   383.4  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_
   TT      skew            150.5  80     FAIL    u_lane0 core_clk
   TT      cross skew      96.6   100    ok      u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_
   FF      lane insertion  411.2  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   FF      top insertion   338.9  350    ok      u_ctab/g_answer[3].answer_data[40]$_DFF_P_
   FF      skew            139.1  80     FAIL    u_lane0 core_clk
   FF      cross skew      91.5   100    ok      u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_

.. code-block:: text

   partition  clock     flops  earliest  latest  skew
   ---------  --------  -----  --------  ------  -----
   top        apb_clk   88     72.2      76.4    4.2
   top        core_clk  10446  379.1     473.8   94.7
   top        mac_clk   175    69.2      146.5   77.3
   u_lane0    core_clk  13870  370.2     545.5   175.3
   u_lane0    dfe_clk0  842    107.5     183.6   76.2

The repeater that the top's ECO put on the branch to ``clk_gate_driver141`` brought the latest
top registers (``u_framer``) from 499.6 to 473.8 ps at SS and the top's own core_clk skew from
120.2 to 94.7 ps; at FF the top's insertion now meets 350 ps (338.9, from 362.8). The lane's
skew is its port registers' early branch (118 to 145 ps after the pin) against the pool's
registers (up to 295 ps after it). The top's registers sit 379 to 474 ps from the root against
350 ps, because the crossing-skew limit ties them to the lanes' registers, which sit about 255 ps
behind the lanes' pins. Crossing skew at SS is 109.4 ps against 100 ps (106.9 before the ECO),
between ``u_ctab``'s answer registers and ``u_lane3``'s answer row; the ECO left that branch as
it was. The constraints set no clock-path transition limit, so the script reads no clock slew;
sign-off's own clock-pin slew check passes at both levels.

Cell budgets and IR split
-------------------------

.. code-block:: text

   hold buffers (instances named hold<N> by the flow's hold repair) against standard-cell area
   level     buffers  in logs  area um2  cell area um2  share %  limit  result  cells
   --------  -------  -------  --------  -------------  -------  -----  ------  ---------------------------------------------
   fhc_lane  13518    5366     985.5     10288.8        9.58     < 8    FAIL    13515 BUFx2_ASAP7_75t_R, 3 BUFx2_ASAP7_75t_SL
   fhc_top   2224     2224     162.1     8021.3         2.02     < 10   ok      2224 BUFx2_ASAP7_75t_R

.. code-block:: text

   rail  lane %  top %  sum %  sum mV  limit  result
   ----  ------  -----  -----  ------  -----  ------
   VDD   0.419   1.220  1.639  11.47   <= 3   ok
   VSS   0.581   1.265  1.846  12.93   <= 3   ok

The lane's hold buffers are 9.58% of its cell area against 8% (7.77% in ``route-5``): the byte
gates split for clock-pin slew raised the tree stage's hold buffers from 4,120 to 5,303, and the
repair after global routing keeps 10 ps of hold instead of 8. Most of them sit on the scan hops
of the pool, since the chains follow placement. The "in logs" column counts the hold buffers
that the lane's logs report; it now includes the 40 of the lane's ``eco-4`` log (5,326 before),
whose database was not kept. The top's ECO placed no hold buffer. SLVT cells are 13.3% of the
lane's cells and 16.2% of the top's, against 28%. The IR split adds the two levels' drops and
is met at 3%; the top's own drop is 1.22% on VDD and 1.27% on VSS against its 2%.

Scan shift simulation
---------------------

``scripts/scan_sim/scan_sim.py`` traced and flushed every chain on the final databases: the lane
passes with 16 chains and 14,684 flops (15 core_clk chains of 923 or 924, one dfe_clk chain of
828; 60 s), the top with 77 chains and 69,411 flops, the four lanes' chains among them (5
minutes).

Floorplan check on the final lane
---------------------------------

``scripts/check_floorplan.py fhc_lane`` on the final database reads a utilization of 69.4%
(10,289 um2 of cells in 14,835 um2) against the check's 52% to 68%; on the same run's global
placement it reads 57.6%, as CI checks it. The growth is the tree, repair and hold buffers of
``route-6``.
``scripts/check_floorplan.py fhc_top`` on the top's final database passes (11 core_clk chains of
948 or 949 flops, one mac_clk chain of 163 and one apb_clk chain of 82).

Final pair of the clock plan
----------------------------

The same scripts on the lane of ``eco-5`` in the top of ``route-5``. Flat timing now reads the
hand-off views that ``make handoff`` wrote (netlists, parasitics at each corner, and the
stand-alone SDC with each corner's reference points), ``flat_timing.py --handoff build/handoff``,
and times the shift mode's hold at TT too:

.. code-block:: text

   mode   corner  check  WNS (ps)  TNS (ps)  failing  result  worst endpoint
   func   SS      setup  -11.7     -105.1    19       FAIL    top -> top, u_framer/stage_data[84]$_DFF_P_/D
   func   SS      hold   9.1       0.0       0        ok      u_lane0 -> u_lane0, u_lane0/u_stage/g_buffer[7].u_buffer/g_slot[7].value[13]$_DFF_P_/SI
   func   FF      setup  234.2     0.0       0        ok      top -> top, u_ctab/g_answer[3].answer_data[5]$_DFF_P_/D
   func   FF      hold   -14.9     -169.4    36       FAIL    u_lane0 -> u_lane0, u_lane0/u_stage/g_buffer[7].u_buffer/g_slot[7].value[13]$_DFF_P_/SI
   shift  SS      setup  5104.4    0.0       0        ok      top -> u_lane0, u_lane0/u_bfp/read_control[22]$_SDFF_PN0_/SI
   shift  TT      hold   -4.2      -16.8     4        FAIL    u_lane0 -> u_lane0, u_lane0/u_stage/g_buffer[7].u_buffer/g_slot[7].value[13]$_DFF_P_/SI
   shift  FF      hold   -14.9     -169.4    36       FAIL    u_lane0 -> u_lane0, u_lane0/u_stage/g_buffer[7].u_buffer/g_slot[7].value[13]$_DFF_P_/SI

Every miss is one that the levels' own sign-off runs report: the top's three ``u_framer``
endpoints and, in each lane copy, the four ``u_stage`` setup endpoints and nine pool scan hops.
The scan inputs that missed by up to 96.8 ps on the last pair now meet, since the two levels'
scan budgets add up to one period. ``clock_tree.py --stage final``:

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   SS      lane insertion  501.6  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   SS      top insertion   508.9  350    FAIL    u_ctab/g_answer[2].answer_data[22]$_DFF_P_
   SS      skew            145.0  80     FAIL    top core_clk
   SS      cross skew      82.7   100    ok      u_regs/cfg_req[0]$_SDFF_PN0_ -> u_lane0/u_regs/request_wdata[1]$_SDFFE_PN0P_
   TT      lane insertion  423.5  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   TT      top insertion   430.6  350    FAIL    u_ctab/g_answer[2].answer_data[22]$_DFF_P_
   TT      skew            139.2  80     FAIL    top core_clk
   TT      cross skew      81.4   100    ok      u_regs/cfg_req[0]$_SDFF_PN0_ -> u_lane0/u_regs/request_wdata[1]$_SDFFE_PN0P_
   FF      lane insertion  384.6  590    ok      u_lane1/u_stage/g_buffer[4].u_buffer/re_select[11]$_SDFF_PN0_
   FF      top insertion   392.3  350    FAIL    u_ctab/g_answer[2].answer_data[22]$_DFF_P_
   FF      skew            138.0  80     FAIL    top core_clk
   FF      cross skew      82.0   100    ok      u_regs/cfg_req[0]$_SDFF_PN0_ -> u_lane0/u_regs/request_wdata[1]$_SDFFE_PN0P_
   
   sinks                                 window (ps)  min    max    count  result
   lane core_clk pins                    210 to 230   235.0  242.9  4      4 outside
   u_lane0 flops after its pin           120 to 185   181.0  258.6  14086  14057 outside
   u_lane1 flops after its pin           120 to 185   181.2  258.7  14086  14059 outside

Each lane's skew is 77.5 ps (175.3 on the last pair) and the skew across the hierarchy 82.7 ps
(109.4), both within their limits at every corner. The top's registers lie 363.9 to 508.9 ps from
the root, and the top's own skew is 145.0 ps: at the clock-tree stage its groups were balanced to
70 ps on the placement estimate, and the section-table and queue SRAMs' early branches and the
large gates' cluster drivers came out slower once routed. The SRAM leads range from 63 ps late
(``u_ctab1``) to 103 ps early (``u_qram5``). Hold buffers: the lane 713 (0.77% of its cell area,
99.8% HB4xp67), the top 5,247 (4.62%), with the lane's stage tracing incomplete (see
``signoff/pending``). The IR split gives 1.54% on VDD and 1.59% on VSS of 3% for both levels
together. The floorplan checks and the scan shift simulation pass at both levels: the lane's
final utilization is 63.9%, and 16 lane chains of 14,900 flops and 77 top chains of 70,275 flops
shift.

Targets on the make signoff pair
--------------------------------

``make targets`` ran inside ``make signoff`` on lane ``eco-6`` in top ``route-6`` (see the run
record *make signoff*, sections Own scripts and After the run). Floorplan, scan shift simulation,
hand-off views, hold buffers (lane 0.83%, top 3.29%), cell budgets (SLVT 25.7% and 15.6%) and IR
split (1.48% and 1.55%) pass. Flat timing fails on the levels' own misses (setup -24.5 ps at SS in
each lane copy, hold -14.0 ps at FF into ``u_ctab1``), and the clock-tree script on top insertion
(495.9 ps at SS) and top skew (115.0 ps), while lane insertion (487.3 ps), lane skew (66.3 ps) and
the skew across the hierarchy (69.4 ps) pass.

Targets after the top's ECO
---------------------------

``make targets`` ran again on lane ``eco-6`` in top ``eco-4`` (the top's ECO on ``route-6``), with
each level's sign-off report of that pair. Floorplan, scan shift simulation, hand-off views (26),
hold buffers (the top's ECO added 27 HB4xp67 to the 3,682 BUFx2 of its tree and global-route
repairs), cell budgets and IR split pass. Flat timing now fails only on the lane's setup (-24.5 ps
at SS on 80 endpoints, the lane's miss in each copy): hold is +1.9 ps at FF into ``u_ctab1``'s
write data (-14.0 ps on ``route-6``), and shift hold +27.2 ps at SS and +15.8 ps at TT. The
clock-tree script still fails on the top's own insertion and skew, both lower than on
``route-6``:

.. code-block:: text

   corner  figure          ps     limit  result
   SS      lane insertion  488.1  590    ok
   SS      top insertion   474.5  350    FAIL
   SS      skew            93.8   80     FAIL    top core_clk
   SS      cross skew      70.7   100    ok
   TT      top insertion   392.6  350    FAIL
   TT      skew            91.0   80     FAIL
   FF      top insertion   352.4  350    FAIL
   FF      skew            90.0   80     FAIL

The ECO's repeaters on the branches behind u_qmgr's hold gates brought the top's latest registers
from 495.9 to 474.5 ps at SS, and its skew from 115.0 to 93.8 ps.
