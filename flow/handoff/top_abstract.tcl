# abstract of the final layout
# Every layer in use is blocked over the whole die, as for the bank. flow/handoff/abstract_lef.py then
# adds what the abstract leaves out.
read_db $::env(TOP_BUILD)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/rob_top.abstract.lef
