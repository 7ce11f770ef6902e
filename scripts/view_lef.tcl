# Outline view of the routed chip

foreach name {VIEW_ODB VIEW_OUTPUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "VIEW FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $env(VIEW_ODB)]} {
  puts "VIEW FAIL: no database $env(VIEW_ODB)"
  exit 1
}
read_db $env(VIEW_ODB)
set block [ord::get_db_block]

# Check that every chip port has its bond pad
# The pins of the view are the bond pad openings on TopMetal2, which the pad ring
# script places in front of each pad cell.
set bare {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend bare [$bterm getName]
  }
}
if {$bare ne {}} {
  puts "VIEW FAIL: [llength $bare] chip ports have no pin shape: [lrange $bare 0 9]"
  exit 1
}

# Write the outline, its pins and one blockage a layer
write_abstract_lef -bloat_occupied_layers $env(VIEW_OUTPUT)
puts "VIEW DONE lef [$block getName]: [llength [$block getBTerms]] ports in $env(VIEW_OUTPUT)"
