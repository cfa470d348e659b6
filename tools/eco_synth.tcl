# Revision A's synthesis script with the operators built as a revision A run built them, so that revision B's
# netlist keeps revision A's structure wherever the RTL is the same. SYNTH_CHOICES names the file that a run of
# revision A's RTL writes and a run of revision B's RTL reads.
rename synthesize synthesize_as_written
proc synthesize {args} {
    if {$::env(SYNTH_ROLE) eq "revision_b"} {
        lappend args -like $::env(SYNTH_CHOICES)
    }
    synthesize_as_written {*}$args
    if {$::env(SYNTH_ROLE) eq "revision_a"} {
        report_choices > $::env(SYNTH_CHOICES)
    }
}
source [file join [file dirname [info script]] synth.tcl]
