# synchronizer first stages and held words
set pointer_stages [get_pins {*.u_write_pointer.stage_q[0]*/D}]
set request_stage [get_pins {u_clock_ctrl.u_request.stage_q[0]*/D}]
set acknowledge_stage [get_pins {u_reg_if.u_core_ack.stage_q[0]*/D}]
set request_words [get_cells {u_reg_if.core_address* u_reg_if.core_write* u_reg_if.config_bus*}]
set response_words [get_cells {u_clock_ctrl.core_read_data*}]

# reset inputs
# Each reset is asserted at once and released through a synchronizer. It also sets a flag in the
# other domains, which has to arrive before the pointer or toggle that the same reset clears, since
# that one passes more stages. This holds while the path stays below one core period (9.411 ns).
set reset_ports [get_ports {core_rst_n rxh_rst_n rxv_rst_n reg_rst_n}]
set_max_delay 9.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# gray write pointers, receiver to core
# A core sample may see only one pointer bit in motion, so all bits must land within one write
# period (18.821 ns). The bound leaves room for the receiver tree's skew, which it ignores.
set_max_delay 18.0 -ignore_clock_latency -from [get_clocks {rxh_clk rxv_clk}] -to $pointer_stages
set_false_path -hold -from [get_clocks {rxh_clk rxv_clk}] -to $pointer_stages

# register requests, register to core
# The core takes the held request and configuration words only on a request toggle, at least two
# core cycles after the toggle reaches the first stage, and the port changes no word before the
# answer. Toggle and words are bounded below one core period (9.411 ns), so the words have settled
# a cycle before they are taken. The register reset clears the configuration words and the core's
# copy of them together.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
set_max_delay 9.0 -ignore_clock_latency -from $request_words -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage
set_false_path -hold -from $request_words -to [get_clocks core_clk]

# register responses, core to register
# The same handshake in the other direction, bounded below one register period (40 ns). The
# answer word has no reset, so a core reset never changes it while the port takes it.
set_max_delay 39.0 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_stage
set_max_delay 39.0 -ignore_clock_latency -from $response_words -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage
set_false_path -hold -from $response_words -to [get_clocks reg_clk]
