Own target checks on the final databases
========================================

These are the project's scripts that ``make targets`` runs, read on the lane of ``route-6`` and
the top of ``route-4`` (built on route-6's views; its GDS holds the lane of ``route-6``), with the
netlists and extracted parasitics that the whole sign-off runs of both levels wrote. Each
excerpt is cut from the script's own output. The figures of the previous pair (lane ``route-5``,
top ``route-2``) are given where they changed.

Flat timing
-----------

``scripts/targets/flat_timing.py --stage final`` reads both levels' final netlists, links the
four lane copies into the top, reads each copy's parasitics with ``-path`` and times the whole
block in both modes at SS and FF:

.. code-block:: text

   mode   corner  check  WNS (ps)  TNS (ps)  failing  result  worst endpoint
   -----  ------  -----  --------  --------  -------  ------  -------------------------------------------------
   func   SS      setup  -104.4    -4381.5   115      FAIL    top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   func   SS      hold   14.3      0.0       0        ok      top -> top, u_framer/chunk_bytes[90]$_SDFF_PP0_/D
   func   FF      setup  149.3     0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   func   FF      hold   -9.1      -31.8     17       FAIL    u_lane3 -> top, scan_out[60]
   shift  SS      setup  5058.6    0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   shift  SS      hold   14.3      0.0       0        ok      top -> top, u_framer/chunk_bytes[90]$_SDFF_PP0_/D
   shift  FF      setup  5312.4    0.0       0        ok      top -> u_lane3, u_lane3/answer_port[2]$_DFF_P_/SI
   shift  FF      hold   -9.1      -31.8     17       FAIL    u_lane3 -> top, scan_out[60]

The functional mode misses setup on 115 endpoints (-104.4 ps at worst; 264 and -101.3 ps
before). Of the 50 worst paths that the script lists, 48 run from the top's ``scan_in`` ports to
the first scan flop of a lane chain, a port register on the lane's early branch, and two are the
lanes' pool read (-39.9 ps, as in the lane's own sign-off); the other 65 failing endpoints were
not listed or read. The scan-shift mode, whose clock is slow, meets the scan paths by over 5 ns.
The functional mode holds ``scan_en`` at 0, so these paths are not functional, but the
constraints do not exclude them and they count here as misses:

.. code-block:: text

   slack   clock     partitions      startpoint   endpoint
   ------  --------  --------------  -----------  ------------------------------------------------
   -104.4  core_clk  top -> u_lane3  scan_in[56]  u_lane3/answer_port[2]$_DFF_P_/SI
   -91.4   core_clk  top -> u_lane3  scan_in[61]  u_lane3/u_packer/q_port[0]$_SDFFE_PN0P_/SI
   -89.6   core_clk  top -> u_lane1  scan_in[16]  u_lane1/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI
   -86.9   core_clk  top -> u_lane1  scan_in[29]  u_lane1/u_packer/q_port[0]$_SDFFE_PN0P_/SI
   -86.3   core_clk  top -> u_lane3  scan_in[59]  u_lane3/u_regs/cfg_rdata[17]$_SDFFE_PN0P_/SI

The path from ``u_lane3``'s core reset synchronizer into ``answer_valid`` that missed by
68.0 ps before is not among the 50 listed paths; whether it now meets timing was not read from
a report of its own. The hold misses at FF are a lane's port register into the top's scan output (up to
9.1 ps), the two ``u_framer`` paths that the top's sign-off reports, and the pool's scan hops
that the lane's sign-off reports:

.. code-block:: text

   slack  clock     partitions          startpoint                                                  endpoint
   -----  --------  ------------------  ----------------------------------------------------------  -----------------------------------------------------------
   -9.1   core_clk  u_lane3 -> top      u_lane3/u_packer/q_port[1]$_SDFFE_PN0P_/QN                  scan_out[60]
   -7.9   core_clk  top -> top          u_regs/g_eaxc[6].eaxc_value[9]$_DFF_P_/QN                   u_framer/chunk_bytes[33]$_SDFF_PP0_/D
   -2.7   core_clk  top -> top          u_regs/g_eaxc[1].eaxc_value[8]$_DFF_P_/QN                   u_framer/chunk_bytes[32]$_SDFF_PP1_/D
   -2.0   core_clk  u_lane3 -> top      u_lane3/answer_row[38]$_DFF_P_/QN                           scan_out[49]
   -1.6   core_clk  u_lane3 -> u_lane3  u_lane3/u_stage/g_buffer[5].prb[5]$_DFF_P_/QN               u_lane3/u_stage/g_buffer[14].g_slot[7].value[16]$_DFF_P_/SI

Clock tree
----------

``scripts/targets/clock_tree.py --stage final`` reads core_clk arrivals on the same flat
netlist at SS, TT and FF:

.. code-block:: text

   corner  figure          ps     limit  result  worst at
   ------  --------------  -----  -----  ------  ----------------------------------------------------------------------------
   SS      lane insertion  545.5  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   SS      top insertion   499.6  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_
   SS      skew            175.3  80     FAIL    u_lane0 core_clk
   SS      cross skew      106.9  100    FAIL    u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_
   TT      lane insertion  455.8  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   TT      top insertion   409.5  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_
   TT      skew            150.5  80     FAIL    u_lane0 core_clk
   TT      cross skew      94.6   100    ok      u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_
   FF      lane insertion  411.2  590    ok      u_lane0/u_stage/g_buffer[13].g_slot[3].value[23]$_DFF_P_
   FF      top insertion   362.8  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_
   FF      skew            139.1  80     FAIL    u_lane0 core_clk
   FF      cross skew      89.8   100    ok      u_ctab/g_answer[3].answer_data[40]$_DFF_P_ -> u_lane3/answer_row[40]$_DFF_P_

.. code-block:: text

   partition  clock     flops  earliest  latest  skew
   ---------  --------  -----  --------  ------  -----
   top        apb_clk   88     72.2      76.6    4.4
   top        core_clk  10446  379.4     499.6   120.2
   top        mac_clk   175    69.1      146.6   77.5
   u_lane0    core_clk  13870  370.2     545.5   175.3
   u_lane0    dfe_clk0  842    107.5     183.6   76.2
   u_lane1    core_clk  13870  353.0     528.2   175.3

The lane's skew is its port registers' early branch (118 to 145 ps after the pin) against the
pool's registers (up to 295 ps after it). The top's registers sit 379 to 500 ps from the root
(380 to 477 before) against 350 ps, because the crossing-skew limit ties them to the lanes'
registers, which sit about 255 ps behind the lanes' pins; the latest are the ``u_framer``
registers behind the slow gate driver that the top's sign-off names. Crossing skew at SS is now
106.9 ps against 100 ps (95.4 before), between ``u_ctab``'s answer registers and ``u_lane3``'s
answer row. The constraints set no clock-path transition limit, so the script reads no clock
slew; sign-off's own clock-pin slew check passes at both levels.

Cell budgets and IR split
-------------------------

.. code-block:: text

   hold buffers (instances named hold<N> by the flow's hold repair) against standard-cell area
   level     buffers  in logs  area um2  cell area um2  share %  limit  result  cells
   --------  -------  -------  --------  -------------  -------  -----  ------  ---------------------------------------------
   fhc_lane  13518    5326     985.5     10288.8        9.58     < 8    FAIL    13515 BUFx2_ASAP7_75t_R, 3 BUFx2_ASAP7_75t_SL
   fhc_top   2224     2224     162.1     8012.0         2.02     < 10   ok      2224 BUFx2_ASAP7_75t_R

.. code-block:: text

   rail  lane %  top %  sum %  sum mV  limit  result
   ----  ------  -----  -----  ------  -----  ------
   VDD   0.419   1.220  1.639  11.47   <= 3   ok
   VSS   0.581   1.265  1.846  12.93   <= 3   ok

The lane's hold buffers are 9.58% of its cell area against 8% (7.77% in ``route-5``): the byte
gates split for clock-pin slew raised the tree stage's hold buffers from 4,120 to 5,303, and the
repair after global routing keeps 10 ps of hold instead of 8. Most of them sit on the scan hops
of the pool, since the chains follow placement. SLVT cells are 13.3% of the lane's cells and
16.3% of the top's, against 28%. The IR split adds the two levels' drops and is met at 3%; the
top's own drop is 1.22% on VDD and 1.27% on VSS against its 2% since its M7 to M9 straps went to
a 12.6 um pitch.

Floorplan check on the final lane
---------------------------------

``scripts/check_floorplan.py fhc_lane`` on the final database reads a utilization of 69.4%
(10,289 um2 of cells in 14,835 um2) against the check's 52% to 68%; on the same run's global
placement it reads 57.6%, as CI checks it. The growth is the tree, repair and hold buffers of
``route-6``.
