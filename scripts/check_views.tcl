set check $::env(VIEWS_CHECK)
set level $::env(VIEWS_LEVEL)
set platform $::env(VIEWS_PLATFORM)
set blocks $::env(VIEWS_BLOCKS)
set macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
set failures 0

proc result {status text} {
    global level check failures
    puts "VIEWS $level $check $status: $text"
    if {$status ne "PASS"} { incr failures }
}

proc need_file {path} {
    if {![file isfile $path]} {
        result FAIL "no file $path"
        exit 1
    }
}

proc lef_macro {path name} {
    # Size and pins of one MACRO in a LEF file, from its text, before the router merges it with others.
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nMACRO $name\n" $text]
    if {$start < 0} { return {} }
    set end [string first "\nEND $name\n" $text $start]
    set body [string range $text $start $end]
    set pins {}
    foreach {all pin direction use} [regexp -all -inline {\n\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;\s*\n\s*USE (\w+)} $body] {
        if {$use in {POWER GROUND}} continue
        dict set pins $pin [string tolower $direction]
    }
    set size {}
    regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+)} $body -> width height
    if {[info exists width]} { set size [list $width $height] }
    return [dict create size $size pins $pins]
}

# READ BACK
# The level's LEF and netlist, with the kit's views and the hand-off LEF of each block below it.
if {$check eq "readback"} {
    set lef $::env(VIEWS_LEF)
    set netlist $::env(VIEWS_NETLIST)
    need_file $lef
    need_file $netlist

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block_lef $::env(VIEWS_BLOCK_LEFS) {
        need_file $block_lef
        read_lef $block_lef
    }
    if {[catch {read_lef $lef} message]} {
        result FAIL "the router does not read $lef: $message"
        exit 1
    }
    set master [[ord::get_db] findMaster $level]
    set abstract [lef_macro $lef $level]
    if {$master eq "NULL" || ![dict size $abstract]} {
        result FAIL "$lef holds no macro $level"
        exit 1
    }
    if {![$master isBlock]} {
        result FAIL "$level in $lef is of class [$master getType], not a block"
    }

    set known {}
    foreach library [[ord::get_db] getLibs] {
        foreach one [$library getMasters] { dict set known [$one getName] 1 }
    }
    if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
        result FAIL "the router does not link $netlist: $message"
        exit 1
    }
    set design [ord::get_db_block]

    # Every instance must stand on a master of the views read; a black box from the netlist alone does not count.
    set instances 0
    set unknown {}
    set copies {}
    foreach inst [$design getInsts] {
        incr instances
        set name [[$inst getMaster] getName]
        if {![dict exists $known $name]} { dict incr unknown $name }
        if {$name in $blocks} { dict incr copies $name }
    }
    if {!$instances} {
        result FAIL "$netlist links to a design without instances"
    } elseif {[dict size $unknown]} {
        result FAIL "[dict size $unknown] masters of $netlist are in no LEF read, such as [lrange [dict keys $unknown] 0 4]"
    } else {
        result PASS "$netlist linked, $instances instances on known masters"
    }
    foreach {block count} $::env(VIEWS_BLOCK_COPIES) {
        set placed [expr {[dict exists $copies $block] ? [dict get $copies $block] : 0}]
        if {$placed != $count} {
            result FAIL "the netlist holds $placed copies of $block, not $count"
        }
    }

    # The abstract must carry exactly the netlist's ports, in the same directions.
    set ports {}
    foreach bterm [$design getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    set pins [dict get $abstract pins]
    set missing [lmap port [dict keys $ports] { expr {[dict exists $pins $port] ? [continue] : $port} }]
    set extra [lmap pin [dict keys $pins] { expr {[dict exists $ports $pin] ? [continue] : $pin} }]
    set turned [lmap port [dict keys $ports] {
        expr {[dict exists $pins $port] && [dict get $pins $port] ne [dict get $ports $port] ? $port : [continue]}
    }]
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
        result FAIL "$lef and the netlist differ: [llength $missing] ports without a pin ([lrange $missing 0 4]), [llength $extra] pins without a port ([lrange $extra 0 4]), [llength $turned] in another direction ([lrange $turned 0 4])"
    } else {
        lassign [dict get $abstract size] width height
        result PASS "$lef has the netlist's [dict size $ports] signal ports as pins, outline $width x $height um"
    }
}

# TIMING
# The level's netlist linked against Liberty alone (the blocks' hand-off views among it), its hand-off SPEF and
# its hand-off SDC, read in a session that loads nothing else, so an SDC that needs another file fails here.
if {$check eq "timing"} {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_BLOCK_LIBS} {
        foreach path $::env($name) { need_file $path }
    }
    foreach vt {R L SL} {
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]] {
            # A later copy of the fast SIMPLE library repeats cells of the first.
            if {[string match *_250407.* $file]} continue
            read_liberty $file
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach library $::env(VIEWS_BLOCK_LIBS) {
        if {[catch {read_liberty $library} message]} {
            result FAIL "$library does not read: $message"
            exit 1
        }
    }
    read_verilog $::env(VIEWS_NETLIST)
    if {![link_design -no_black_boxes $level]} {
        result FAIL "$::env(VIEWS_NETLIST) holds cells that no Liberty read defines"
        exit 1
    }
    if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
        result FAIL "$::env(VIEWS_SPEF) does not read: $message"
        exit 1
    }
    if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
        result FAIL "$::env(VIEWS_SDC) does not read on its own: $message"
        exit 1
    }

    # Every driver whose net reaches a load must have parasitics. Unread macro outputs and tied status bits need none.
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
    if {[llength $counts] != 4} {
        result FAIL "the parasitic annotation report could not be read"
        exit 1
    }
    set listed 0
    set loaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {$listed != [lindex $counts 1] + [lindex $counts 3]} {
        result FAIL "the parasitic annotation report lists $listed drivers for counts of [lindex $counts 1] and [lindex $counts 3]"
        exit 1
    }
    if {[llength $loaded]} {
        result FAIL "[llength $loaded] drivers with loads have no parasitics from $::env(VIEWS_SPEF), such as [lrange $loaded 0 4]"
        exit 1
    }

    set setup [expr {[worst_slack -max] / 1000.0}]
    set hold [expr {[worst_slack -min] / 1000.0}]
    puts [format "VIEWS %s timing %s %s: setup %.4f ns, hold %.4f ns, %d drivers without loads and without parasitics" \
        $level $mode $corner $setup $hold $listed]
}

exit [expr {$failures ? 1 : 0}]
