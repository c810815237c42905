# Abstract LEF of the routed block

read_db $env(RESULTS_DIR)/final.odb

# Signals and straps use every layer from Metal1 to TopMetal1 across the
# block, so each layer is blocked whole and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/$env(DESIGN_TOP).lef
