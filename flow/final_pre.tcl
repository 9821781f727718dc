# Supply layer resistance
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis (PSM-0021).
# Values are the extraction rules' sheet figures for the two supply layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Obstructions of the notch
# The polygon floorplan keeps system-reserved obstructions over the notch, and the final stage's
# removal of routing obstructions stops on them (ODB-1111). Those few are left in place.
rename odb::dbObstruction_destroy odb::pte_destroy_obstruction
proc odb::dbObstruction_destroy { obstruction } {
  if { [$obstruction isSystemReserved] } {
    return
  }
  odb::pte_destroy_obstruction $obstruction
}

# Nets named like an instance
# Verilog gives nets and instances one name space, so a net that shares an instance's name stops
# any tool that reads the written netlist (the clock split hook named both alike up to route-base-3).
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [[ord::get_db_block] findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"
