proc flatten {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend text "# $name" {*}[flatten [file join [file dirname $path] $name]]
        } else {
            lappend text $line
        }
    }
    return $text
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

# ONE FILE A GRADE AND MODE
# The project's own sourced files are written in place of their source lines, after a first line that
# sets the grade's clk_hi period. The sign-off's port budget procedures stay a source line, since they
# must run in the reading session.
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $views $work
foreach grade $::env(VIEW_CONSTRAINTS) {
    lassign [split $grade :] name period
    foreach mode $::env(TIMING_MODES) {
        set lines [concat [list "set ::CLK_HI_PERIOD $period"] [flatten [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]]
        write_lines $views/${name}_$mode.sdc $lines

        # The timing models are written without set_driving_cell. A driver on a clock port would be
        # counted into every arc of the model, and the chip times its own drivers.
        write_lines $work/${name}_${mode}_without_drivers.sdc [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    }
}
