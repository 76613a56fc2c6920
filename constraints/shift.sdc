# scan shift at 100 MHz on both clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

source [file join [file dirname [info script]] environment.sdc]

# Shift mode selects the scan inputs of every flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# ports on clk, 40% of the period
set clk_arrival [at_mean_arrival clk]
set clk_inputs [get_ports {tick_valid tick_data[*] reprice_req_ready reprice_res_valid reprice_res_series[*] reprice_res_record[*]}]
set clk_outputs [get_ports {tick_ready theo_valid[*] theo_series[*] theo_value[*] theo_bound[*] reprice_req_valid reprice_req_series[*] reprice_req_bound[*] reprice_res_ready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# ports on hclk, 40% of the period; chain 15 is on hclk
set hclk_arrival [at_mean_arrival hclk]
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay {*}$hclk_arrival -max 4000 $hclk_inputs
set_input_delay {*}$hclk_arrival -min 0 $hclk_inputs
set_output_delay {*}$hclk_arrival -max 4000 $hclk_outputs
set_output_delay {*}$hclk_arrival -min 0 $hclk_outputs

source [file join [file dirname [info script]] asynchronous.sdc]
