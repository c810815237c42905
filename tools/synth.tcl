# Synthesis of naivasha_ici, with its settings from the environment

set_thread_count $env(THREADS)

# Libraries
# The cells' slow Liberty comes first because it sets the units, and the
# SRAM's comes last.
read_liberty $env(CELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF) $env(SRAM_LEF)
set_dont_use $env(SYNTH_DONT_USE)

# Sources
read_rtl -top $env(DESIGN_TOP) -parameter Q=$env(Q) {*}$env(RTL_FILES)

# Registers
# Keep every register of the text, also constant and equal ones, so that
# sign-off's register check and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
link_design $env(DESIGN_TOP)

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $env(SYNTH_STAGES)

# Results
file mkdir [file dirname $env(SYNTH_NETLIST)] $env(SYNTH_REPORTS)
write_netlist $env(SYNTH_NETLIST)
report_cell_usage > $env(SYNTH_REPORTS)/cells.txt
report_results > $env(SYNTH_REPORTS)/results.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
write_register_record $env(SYNTH_REPORTS)/registers.tsv
