# Every flop becomes a scan flop of the same drive and threshold, but for the synchronizers' first stages. The
# kit's scan flop has only QN, as the plain flops that synthesis maps to, so the function is kept as it is.
set block_db [ord::get_db_block]
set scan_enable [[$block_db findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
set kept {}
set refused {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    if {[regexp {^(SDFH|ICG)} $master]} continue
    if {[regexp {(^|[/.])stage1_q} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        lappend refused "[$inst getName] ($master)"
        continue
    }
    # The scan flop has two more pins, so it takes the place of the old one under the same name.
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block_db [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [join $refused {, }]"
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
