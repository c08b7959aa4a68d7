# ============================================================================
# mend_patch.txt : revision B's mends on the functional ECO netlist
# ============================================================================
# Lines: cell NAME MASTER near INSTANCE, spare NAME MASTER, net NAME,
# connect INSTANCE PIN NET, loads NET NEW_NET (every load but scan inputs
# moves), chain NEW after FLOP. =INSTANCE/PIN names the net on that pin.

# ----------------------------------------------------------------------------
# Request input register: every beat is parsed in the cycle after it
# ----------------------------------------------------------------------------
# beat_valid_q takes s_axis_tvalid & tready_q alone, and parse is the beat
# valid flag. Each held-beat pin takes another pin's net of the same term.
connect _139896_ A2 =_139896_/B2
connect _139896_ A3 =_139896_/B3
connect _137117_ B  =_137117_/A

# ----------------------------------------------------------------------------
# Front end's arm synchronizer and acknowledgement: write-side reset alone
# ----------------------------------------------------------------------------
connect _154265_ A  =_154265_/C
connect _154269_ B  =_154269_/A
connect _154266_ B  =_154266_/A
connect _154267_ A1 =_154267_/A2
connect _154267_ B1 =_154267_/B2

# ----------------------------------------------------------------------------
# Registered read-side FIFO reset
# ----------------------------------------------------------------------------
# _048169_ is ~read_rst_n. The new scan flop holds read_run_q, so its QN is
# ~read_run_q and takes every load of the old net. The inverter ahead of it
# is the spare of group 18, 40 um from _135553_, since that path has slack
# to spare.
net     eco3_read_rst
net     eco3_read_run_n
spare   spare_18_4                     INVx2_ASAP7_75t_R
cell    u_capture.read_run_q$_DFF_P_   SDFHx2_ASAP7_75t_R  near _135553_
loads   _048169_ eco3_read_run_n
connect spare_18_4 A _048169_
connect spare_18_4 Y eco3_read_rst
connect u_capture.read_run_q$_DFF_P_ D   eco3_read_rst
connect u_capture.read_run_q$_DFF_P_ CLK =\u_capture.flushed$_SDFF_PP0_/CLK
connect u_capture.read_run_q$_DFF_P_ SE  =\u_capture.flushed$_SDFF_PP0_/SE
connect u_capture.read_run_q$_DFF_P_ QN  eco3_read_run_n
chain   u_capture.read_run_q$_DFF_P_ after u_capture.flushed$_SDFF_PP0_

# ----------------------------------------------------------------------------
# Flush: waits for write_ready, and its output for read_run_q
# ----------------------------------------------------------------------------
# _016019_ is ~write_ready and _015910_ is ~flushed_q.
net     eco3_write_ready
net     eco3_flushed_d
net     eco3_flushed_n
cell    eco3_write_ready_inv           INVx1_ASAP7_75t_R   near \u_capture.flushed$_SDFF_PP0_
cell    eco3_flushed_and               AND2x2_ASAP7_75t_R  near \u_capture.flushed$_SDFF_PP0_
cell    eco3_flushed_or                OR2x2_ASAP7_75t_R   near \u_capture.flushed$_SDFF_PP0_
connect eco3_write_ready_inv A _016019_
connect eco3_write_ready_inv Y eco3_write_ready
connect eco3_flushed_and A =\u_capture.flushed$_SDFF_PP0_/D
connect eco3_flushed_and B eco3_write_ready
connect eco3_flushed_and Y eco3_flushed_d
connect \u_capture.flushed$_SDFF_PP0_ D eco3_flushed_d
loads   _015910_ eco3_flushed_n
connect eco3_flushed_or A _015910_
connect eco3_flushed_or B eco3_read_run_n
connect eco3_flushed_or Y eco3_flushed_n
