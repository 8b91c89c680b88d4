# changes that eco/mbist_stop_edit.tcl makes to the routed netlist of release 1.0, in the form
# that tests/eco_diff.py prints; net7463 is mbist_en behind the input buffer and five tree buffers
cell added eco_mbist_stop_read AND2x2_ASAP7_75t_R
cell added eco_mbist_stop_read_tpl AND2x2_ASAP7_75t_R
pin added eco_mbist_stop_read/A _059188_
pin added eco_mbist_stop_read/B net7463
pin added eco_mbist_stop_read/Y eco_mbist_stop_read_d
pin added eco_mbist_stop_read_tpl/A _057621_
pin added eco_mbist_stop_read_tpl/B net7463
pin added eco_mbist_stop_read_tpl/Y eco_mbist_stop_read_tpl_d
pin moved u_memories.u_mbist.read_d1$_SDFF_PP0_/D _059188_ -> eco_mbist_stop_read_d
pin moved u_memories.u_mbist.read_tpl_d1$_SDFF_PP0_/D _057621_ -> eco_mbist_stop_read_tpl_d
