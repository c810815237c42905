# Abstract LEF of the routed block, before the antenna figures go on its pins

read_db $env(RESULTS_DIR)/$env(VIEW_STAGE).odb

# Signals and straps use every layer from Metal1 to TopMetal1 across the
# block, so each layer is blocked whole and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $env(RESULTS_DIR)/views_abstract.lef
