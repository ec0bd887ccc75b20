# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift holds scan_en high, which opens every clock gate and selects
# the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The bank's chains reach their own ports of the top at its southwest
# corner, up to 900 um away, so the top keeps 60% of the shift period on
# every port. The bank's side is a single wire to or from an edge register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset
set_input_delay {*}$core -max 6000 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]

# read requests
set_input_delay {*}$core -max 6000 [get_ports {req*_valid req*_row* req*_sub* req*_tag*}]
set_input_delay {*}$core -min 0 [get_ports {req*_valid req*_row* req*_sub* req*_tag*}]
set_output_delay {*}$core -max 6000 [get_ports req*_credit]
set_output_delay {*}$core -min 0 [get_ports req*_credit]

# read returns
set_output_delay {*}$core -max 6000 [get_ports {ret*_valid ret*_data* ret*_tag*}]
set_output_delay {*}$core -min 0 [get_ports {ret*_valid ret*_data* ret*_tag*}]

# write port
set_input_delay {*}$core -max 6000 [get_ports {wr_valid wr_row* wr_sub* wr_data*}]
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_row* wr_sub* wr_data*}]

# scan
set_input_delay {*}$core -max 6000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 6000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays and checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# A check is derated by -cell_check, not -cell_delay: the setup and hold
# checks of the SRAM's pins are both made 10% larger.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
