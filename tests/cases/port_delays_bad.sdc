# ------------------------------------------------------------------------------
# port_delays_bad.sdc : stale port delays, for the port delay check
# ------------------------------------------------------------------------------
# Lines taken from the tree stage's constraints of release 1.0, where a second
# read kept the scan ports' delays from before the trees.
set_input_delay 40.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {u_ingress_port.fifo_wr_data[36]$_DFFE_PP_/CLK}] [get_ports {ing_tvalid}]
set_input_delay 500.0000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {u_ingress_port.fifo_wr_data[36]$_DFFE_PP_/CLK}] [get_ports {ing_tvalid}]
set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {ing_tvalid}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {ing_tvalid}]
set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_output_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {u_ingress_port.fifo_wr_data[36]$_DFFE_PP_/CLK}] [get_ports {ing_tready}]
set_output_delay 450.0000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {u_ingress_port.fifo_wr_data[36]$_DFFE_PP_/CLK}] [get_ports {ing_tready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {ing_tready}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {ing_tready}]
set_input_delay 40.0000 -clock scan_clk -min [get_ports {scan_in[1]}]
