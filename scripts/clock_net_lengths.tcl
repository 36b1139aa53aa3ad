# Routed length of named nets and its share on M5 to M7, from the database's wires.
# Run as: DB=DATABASE NETS="NET ..." openroad -exit -no_init scripts/clock_net_lengths.tcl
foreach name {DB NETS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wire"
  }
  set total 0
  set upper 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set from [$path cget -point]
    set x [$from getX]
    set y [$from getY]
    while {[$paths getNextShape $shape]} {
      set to [$shape cget -point]
      if {![[$shape cget -shape] isVia]} {
        set length [expr {abs([$to getX] - $x) + abs([$to getY] - $y)}]
        incr total $length
        if {[[$shape cget -layer] getName] in {M5 M6 M7}} { incr upper $length }
      }
      set x [$to getX]
      set y [$to getY]
    }
  }
  puts [format "%-45s %8.1f um  M5-M7 %5.1f%%" $name [expr {$total / 1000.0}] [expr {$total ? 100.0 * $upper / $total : 0}]]
}
