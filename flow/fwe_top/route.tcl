foreach layer {M2 M3} {
    set_global_routing_layer_adjustment $layer $low_layer_adjustment
}
set_global_routing_layer_adjustment M4-M7 $high_layer_adjustment

# SCAN ENABLE TREE
# The functional SDC holds scan_en at 0, and the repair after global routing sized the tree's buffers as if their
# nets never switched: one went from BUFx8 to BUFx2 on 37 scan enables, which sign-off read at 0.325 ns against the
# 0.32 ns limit. The tree keeps the sizes that placement and the clock stage gave it.
set scan_tree 0
set nets [list [[ord::get_db_block] findNet scan_en]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        $inst setDoNotTouch 1
        incr scan_tree
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "route: $scan_tree buffers of the scan enable tree held at their size"
