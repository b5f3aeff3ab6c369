# ---------------------------------------------------------------
# pins.tcl  Port regions of ttr_monitor_t4 by interface and edge
# ---------------------------------------------------------------
# Sourced ahead of pin placement, once the SRAMs are placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  $::env(MACRO_HALO_UM)

proc sram_box {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${unit}?u_ram" [$inst getName]]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 20 "No SRAM found for $unit."
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

lassign [sram_box u_plog0] plog0_x0 plog0_y0 plog0_x1 plog0_y1
lassign [sram_box u_plog1] plog1_x0 plog1_y0 plog1_x1 plog1_y1
lassign [sram_box u_dlog0] dlog0_x0 dlog0_y0 dlog0_x1 dlog0_y1
lassign [sram_box u_dlog1] dlog1_x0 dlog1_y0 dlog1_x1 dlog1_y1
lassign [sram_box u_surv0] surv0_x0 surv0_y0 surv0_x1 surv0_y1
lassign [sram_box u_surv1] surv1_x0 surv1_y0 surv1_x1 surv1_y1

# AHB-Lite slave and fabric clock, north gap
set north_region [format "top:%.2f-%.2f" [expr {$plog0_x1 + $halo}] [expr {$plog1_x0 - $halo}]]
set_io_pin_constraint -region $north_region -pin_names [port_names {
  fab_clk fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
  ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan and test pins, south gap
set south_region [format "bottom:%.2f-%.2f" [expr {$dlog0_x1 + $halo}] [expr {$dlog1_x0 - $halo}]]
set_io_pin_constraint -region $south_region -pin_names [port_names {scan_en test_mode scan_in* scan_out*}]

# Sample input and core clock and reset, west edge between the banks
set west_region [format "left:%.2f-%.2f" [expr {$dlog0_y1 + $halo}] [expr {$plog0_y0 - $halo}]]
set_io_pin_constraint -region $west_region -pin_names [port_names {core_clk core_rst_n dc_i* dc_q* dc_valid}]

# Decoded stream and interrupt, east edge at the Viterbi channel
set east_region [format "right:%.2f-%.2f" [expr {$surv1_y1 + $halo}] [expr {$surv0_y0 - $halo}]]
set_io_pin_constraint -region $east_region -pin_names [port_names {dec_data* dec_valid dec_ready irq}]

puts "Pin regions: north $north_region, south $south_region, west $west_region, east $east_region"
