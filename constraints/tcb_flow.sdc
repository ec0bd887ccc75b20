# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# hull write port
set inputs [get_ports -filter "direction == input" hs_*]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 550 [get_ports hs_ready]
set_output_delay {*}$core -min 0 [get_ports hs_ready]

# domain request ports
set inputs [get_ports -filter "direction == input" dom*_req_*]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 [get_ports dom*_req_ready]
set_output_delay {*}$core -min 0 [get_ports dom*_req_ready]

# domain return ports
set_output_delay {*}$core -max 450 [get_ports dom*_ret_*]
set_output_delay {*}$core -min 0 [get_ports dom*_ret_*]

# allocation, wave and patch-constant ports
set inputs [get_ports -filter "direction == input" {alloc_* wave_* pc_*}]
set outputs [get_ports -filter "direction == output" {alloc_* wave_* pc_*}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2000 $inputs
set_input_delay {*}$register -min 0 $inputs
set_output_delay {*}$register -max 2000 $outputs
set_output_delay {*}$register -min 0 $outputs

# Test ports. Chain 3 is on reg_clk, the others on core_clk.
# The chain ends sit at the southwest corner, up to 900 um from the flops
# and banks they reach, and carry no data in functional operation. Their
# budget outside the block is therefore only 100 ps, which leaves most of
# the period to the wire across the die.
set inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 100 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 100 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$register -max 2000 [get_ports scan_in[3]]
set_input_delay {*}$register -min 0 [get_ports scan_in[3]]
set_output_delay {*}$register -max 2000 [get_ports scan_out[3]]
set_output_delay {*}$register -min 0 [get_ports scan_out[3]]

# resets, each from its own clock's edge
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# The resets are asserted asynchronously. With test_mode free they also
# reach every register through the reset bypass, which is used only at the
# shift period, so their paths are bounded by the shift period less its
# port budget (6 ns) and have no hold check.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# In functional operation they reach only their synchronizers, whose
# paths the functional constraints bound by 1 ns: so are they here.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n reg_rst_n}] \
  -to [get_pins {u_core_reset_sync.*/*SETN u_reg_reset_sync.*/*SETN
    u_core_reset_reg_sync.*/*SETN u_*_port_reset_sync.*/*SETN}]

# The register port crosses between the clocks by a four-phase handshake
# through two-flop synchronizers. Address and data stay stable while the
# request or acknowledge passes its synchronizer, so every crossing path is
# bounded by 1 ns, one core_clk period and shorter than the two
# synchronizing cycles, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The test inputs have no case analysis here, so implementation times and
# repairs the shift paths and the reset bypass as well. Both change only
# between shift and capture, at the 10 ns shift period, so their paths are
# given ten core_clk cycles.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

# The same two inputs also reach the register domain (scan enables, and the
# reset bypass of reg_rst), where the bound between the clocks would give
# them only 1 ns. They change at the shift period there too.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays and checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
# A check is derated by -cell_check, not -cell_delay: the setup and hold
# checks of the SRAM's pins are both made 10% larger.
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
