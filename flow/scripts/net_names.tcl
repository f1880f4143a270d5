# Nets named like a cell
# The hold stages give insert_buffer one name for each buffer and its net. A
# Verilog netlist cannot hold both, and read_spef takes such a net's name for
# the cell's and drops its parasitics (STA-1652), so these nets take a suffix.
proc rename_nets_apart { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
      if { [$block findNet ${name}_net] ne "NULL" } {
        error "cannot rename net $name, ${name}_net exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "$renamed nets renamed apart from their cells"
}
