# PLACEMENT
# SLVT is free to repair, whose first round only swaps flavours.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set vt_swap_first 1

# Revision A's stages give the ID bits' registers room for revision B's spare levels (constraints/fwe_top_1ghz_func.sdc).
# The revision B stages, which apply a patch, time the change against the real bounds.
if {![info exists ::env(FLOW_ECO_PATCH)] || $::env(FLOW_ECO_PATCH) eq ""} {
    set ::env(SDC_REVISION_B_MARGIN) 1
}

# SPARE CELLS
# At 1 GHz the decode set lies between the ID decode that revision B reads (the NAND2xp33 _21408_ and the NOR2xp33
# _21312_) and the ID bits' next-state gates (the OAI32xp33 _21421_ and _21431_), so that neither tap is long. The
# names are synthesis's for the grade's netlist, and a stage stops when none of them is found.
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells \
    decode {_21408_ _21312_ _21421_ _21431_} $decode_spare_cells]

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0

# INPUT PORT BUFFERS
# Setup repair may take out the buffer between an input port and its logic: after the tree it removed those of
# wr_addr[23] and wr_addr[32], whose bits meet in one OAI22 of the line hash, and sign-off wants a buffer on every
# port. The grade's top therefore holds each buffer that an input port drives before every setup repair; the hold
# survives in the database, so the routed repair and the revision B stages keep them too.
proc hold_input_buffers {} {
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr held
            }
        }
    }
    puts "input port buffers held: $held"
}
if {[info procs repair_setup_free] eq ""} {
    rename repair_setup repair_setup_free
    proc repair_setup {} {
        hold_input_buffers
        repair_setup_free
    }
}
