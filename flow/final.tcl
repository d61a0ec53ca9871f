set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_db $out/09_eco.odb

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(FILL_CELLS)
check_placement

# SUPPLY PINS
# The grid stage's connection rules are kept in the database and cover the
# fill cells' VDD and VSS too.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# NAMES
# A net and an instance of one Verilog module share a name space, so a net
# named like an instance (as some inserted clock cells are) takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db $out/10_final.odb
write_def $out/10_final.def
