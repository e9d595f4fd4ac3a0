# A view's SDC must read without an error in a session that holds only its
# corner's libraries, as a chip's timing run at that corner holds them.
set sdc_file $::env(VIEW_SDC_FILE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL $sdc_file at $::env(VIEW_CORNER): $message"
  exit 1
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "FAIL $sdc_file at $::env(VIEW_CORNER): no clock"
  exit 1
}
puts "PASS $sdc_file at $::env(VIEW_CORNER): $clocks clocks"
