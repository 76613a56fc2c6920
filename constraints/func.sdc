# compute clock
create_clock -name clk -period 889 [get_ports clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period 2000 [get_ports hclk]

source [file join [file dirname [info script]] environment.sdc]

# Functional mode holds scan shift off and lets the clock gates work. A flow that
# repairs hold on the shift paths too sets test_ports_free to leave both free.
if {!([info exists ::test_ports_free] && $::test_ports_free)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl

# tick in (clk)
set clk_arrival [at_mean_arrival clk]
set tick_inputs [get_ports {tick_valid tick_data[*]}]
set_input_delay {*}$clk_arrival -max 355 $tick_inputs
set_input_delay {*}$clk_arrival -min 0 $tick_inputs
set_output_delay {*}$clk_arrival -max 355 [get_ports tick_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports tick_ready]

# theo out (clk)
set theo_outputs [get_ports {theo_valid[*] theo_series[*] theo_value[*] theo_bound[*]}]
set_output_delay {*}$clk_arrival -max 400 $theo_outputs
set_output_delay {*}$clk_arrival -min 0 $theo_outputs

# reprice request and result (clk)
set reprice_inputs [get_ports {reprice_req_ready reprice_res_valid reprice_res_series[*] reprice_res_record[*]}]
set reprice_outputs [get_ports {reprice_req_valid reprice_req_series[*] reprice_req_bound[*] reprice_res_ready}]
set_input_delay {*}$clk_arrival -max 485 $reprice_inputs
set_input_delay {*}$clk_arrival -min 0 $reprice_inputs
set_output_delay {*}$clk_arrival -max 485 $reprice_outputs
set_output_delay {*}$clk_arrival -min 0 $reprice_outputs

# AHB-Lite (hclk)
set hclk_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_arrival -max 1000 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs
set_output_delay {*}$hclk_arrival -max 1000 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# scan ports, 40% of their chain's clock; chain 15 is on hclk
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 356 $scan_clk_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_clk_inputs
set_output_delay {*}$clk_arrival -max 356 $scan_clk_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_clk_outputs
set_input_delay {*}$hclk_arrival -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_arrival -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[15]}]

source [file join [file dirname [info script]] asynchronous.sdc]
