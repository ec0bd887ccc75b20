# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is registered at the bank edge and faces a register of the top
# in the spine. The top's side of a crossing is its clock to output, up to
# 150 um of repeated wire and the clock skew between the levels, about
# 350 ps at SS; 650 ps is given to it. The remaining 320 ps covers the port
# buffer, the wire to the edge register and its setup, with room for hold
# buffers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset, from the top's reset register
set_input_delay {*}$core -max 650 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]

# read requests
set_input_delay {*}$core -max 650 [get_ports {req*_valid req*_row* req*_sub* req*_tag*}]
set_input_delay {*}$core -min 0 [get_ports {req*_valid req*_row* req*_sub* req*_tag*}]
set_output_delay {*}$core -max 650 [get_ports req*_credit]
set_output_delay {*}$core -min 0 [get_ports req*_credit]

# read returns
set_output_delay {*}$core -max 650 [get_ports {ret*_valid ret*_data* ret*_tag*}]
set_output_delay {*}$core -min 0 [get_ports {ret*_valid ret*_data* ret*_tag*}]

# write port
set_input_delay {*}$core -max 650 [get_ports {wr_valid wr_row* wr_sub* wr_data*}]
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_row* wr_sub* wr_data*}]

# Scan ports. scan_en has no case analysis here, so implementation times
# and repairs the shift paths at the functional period as well.
set_input_delay {*}$core -max 650 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en changes only between shift and capture, which run at the 10 ns
# shift period, so its paths are given ten functional cycles.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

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
