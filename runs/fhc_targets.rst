Own target checks on the final databases
========================================

These are the project's scripts that ``make targets`` runs, read on the lane of ``route-5`` and
the top of ``route-2`` (whose GDS holds the lane of ``route-5``), with the netlists and
extracted parasitics that the sign-off runs of both levels wrote. Each excerpt is cut from the
script's own output.

Flat timing
-----------

``scripts/targets/flat_timing.py --stage final`` reads both levels' final netlists, links the
four lane copies into the top, reads each copy's parasitics with ``-path`` and times the whole
block in both modes at SS and FF:

.. code-block:: text

   mode   corner  check  WNS (ps)  TNS (ps)  failing  result  worst endpoint                                                                
   -----  ------  -----  --------  --------  -------  ------  ------------------------------------------------------------------------------
   func   SS      setup  -101.3    -9265.1   264      FAIL    top -> u_lane0, u_lane0/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI              
   func   SS      hold   15.4      0.0       0        ok      u_lane2 -> u_lane2, u_lane2/u_stage/g_buffer[13].g_slot[4].value[4]$_DFF_P_/SI
   func   FF      setup  175.6     0.0       0        ok      top -> u_lane1, u_lane1/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI              
   func   FF      hold   -6.3      -74.4     43       FAIL    top -> top, scan_out[68]                                                      
   shift  SS      setup  5061.8    0.0       0        ok      top -> u_lane0, u_lane0/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI              
   shift  SS      hold   15.4      0.0       0        ok      u_lane2 -> u_lane2, u_lane2/u_stage/g_buffer[13].g_slot[4].value[4]$_DFF_P_/SI
   shift  FF      setup  5338.6    0.0       0        ok      top -> u_lane1, u_lane1/u_regs/request_wdata[23]$_SDFFE_PN0P_/SI              
   shift  FF      hold   -6.3      -74.4     43       FAIL    top -> top, scan_out[68]                                                      
   

The worst setup misses in the functional mode run from the top's ``scan_in`` ports to the first
scan flop of a lane chain, a port register on the lane's early branch; the scan-shift mode, whose
clock is slow, meets them by over 5 ns. The functional mode holds ``scan_en`` at 0, so these
paths are not functional, but the constraints do not exclude them and they count here as
misses. Among the 50 worst paths are also each lane copy's pool read (-61.6 ps, as in the lane's
own sign-off) and, in ``u_lane3`` only, its core reset synchronizer's output into
``answer_valid`` (-68.0 ps), which the lane's own sign-off does not show and which was not
analysed further. The hold misses are the top's scan outputs at FF (up to 6.3 ps) and the ``u_ctab0`` write data
that sign-off reports too.

Clock tree
----------

``scripts/targets/clock_tree.py --stage final`` reads core_clk arrivals on the same flat
netlist at SS, TT and FF:

.. code-block:: text

   corner  figure          ps     limit  result  worst at                                                                    
   ------  --------------  -----  -----  ------  ----------------------------------------------------------------------------
   SS      lane insertion  556.8  590    ok      u_lane0/u_stage/g_buffer[10].g_slot[3].value[18]$_DFF_P_                    
   SS      top insertion   476.9  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_                                         
   SS      skew            177.0  80     FAIL    u_lane0 core_clk                                                            
   SS      cross skew      95.4   100    ok      u_ctab/g_answer[3].answer_data[38]$_DFF_P_ -> u_lane3/answer_row[38]$_DFF_P_
   TT      lane insertion  466.1  590    ok      u_lane0/u_stage/g_buffer[10].g_slot[3].value[18]$_DFF_P_                    
   TT      top insertion   395.1  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_                                         
   TT      skew            151.6  80     FAIL    u_lane0 core_clk                                                            
   TT      cross skew      78.4   100    ok      u_ctab/g_answer[3].answer_data[38]$_DFF_P_ -> u_lane3/answer_row[38]$_DFF_P_
   FF      lane insertion  419.6  590    ok      u_lane0/u_stage/g_buffer[10].g_slot[3].value[18]$_DFF_P_                    
   FF      top insertion   352.9  350    FAIL    u_framer/chunk_bytes[32]$_SDFF_PP1_                                         
   FF      skew            138.7  80     FAIL    u_lane0 core_clk                                                            
   FF      cross skew      70.6   100    ok      u_ctab/g_answer[3].answer_data[38]$_DFF_P_ -> u_lane3/answer_row[38]$_DFF_P_
   

The lane's skew is its port registers' early branch (120 to 146 ps after the pin) against the
pool's registers (up to 298 ps after it). The top's registers sit 380 to 477 ps from the root,
against 350 ps, because the crossing-skew limit ties them to the lanes' registers, which sit
about 255 ps behind the lanes' pins. The constraints set no clock-path transition limit, so the
script reads no clock slew; sign-off's own clock-pin slew check is in the pending list.

Cell budgets and IR split
-------------------------

.. code-block:: text

   hold buffers (instances named hold<N> by the flow's hold repair) against standard-cell area
   level     buffers  in logs  area um2  cell area um2  share %  limit  result  cells                  
   --------  -------  -------  --------  -------------  -------  -----  ------  -----------------------
   fhc_lane  10489    4126     764.6     9842.6         7.77     < 8    ok      10489 BUFx2_ASAP7_75t_R
   fhc_top   1970     1970     143.6     7735.2         1.86     < 10   ok      1970 BUFx2_ASAP7_75t_R 
   

   rail  lane %  top %  sum %  sum mV  limit  result
   ----  ------  -----  -----  ------  -----  ------
   VDD   0.423   1.906  2.330  16.26   <= 3   ok    
   VSS   0.584   2.058  2.643  18.49   <= 3   ok    

The lane's hold buffers are 7.77% of its cell area against 8%: most of them sit on the scan hops
of the pool since the chains follow placement. The IR split adds the two levels' drops and is
met at 3%, while sign-off's own IR check of the top measured 2.44% on VSS against its 2%.
