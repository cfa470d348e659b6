proc eco_net {name} {
    set block_db [ord::get_db_block]
    set net [$block_db findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db $name]
        set port [$block_db findBTerm $name]
        if {$port ne "NULL"} {
            $port connect $net
        }
    }
    dict set ::touched $name 1
    return $net
}

# Brackets in the names of cells are escaped, as in the names that the netlist gave, so that DEF and Verilog readers
# take them as part of the name and not as a bus bit.
proc eco_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set block_db [ord::get_db_block]
    set inst [$block_db findInst [eco_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block_db findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_disconnect {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}

proc eco_connect {inst_name pin net_name} {
    eco_disconnect $inst_name $pin
    [[eco_inst $inst_name] findITerm $pin] connect [eco_net $net_name]
}

