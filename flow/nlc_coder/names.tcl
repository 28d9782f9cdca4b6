# Cells and nets share one name space in a Verilog netlist and a SPEF file,
# so a cell named like a net is renamed.
proc rename_cells_like_nets {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
            puts "renamed cell $name to ${name}_cell"
        }
    }
}
