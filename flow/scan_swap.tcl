set design $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# The scan flop has two more pins, so the master can't be swapped in place:
# each flop is made anew under its own name and joined to the old nets.
# SCD loops back to Q until the chains are stitched after placement.
set twins {
  sg13g2_dfrbpq_* sg13g2_sdfrbpq_1
  sg13g2_dfrbp_* sg13g2_sdfrbp_1
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {pattern scan_name} $twins {
    if {[string match $pattern $master_name]} {
      set twin [$db findMaster $scan_name]
    }
  }
  if {$twin eq ""} {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan swap: $swapped flops"

# Every register must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    puts "ERROR: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  exit 1
}

write_db $::env(FLOW_DIR)/scan/${design}_swap.odb
write_def $::env(FLOW_DIR)/scan/${design}_swap.def
