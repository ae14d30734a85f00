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

# ONE FILE A MODE
# The project's own sourced files are written in place of their source lines. The sign-off's port
# budget helper stays a source line, since it must run in the reading session.
file mkdir $::env(VIEWS_DIR)
foreach mode $::env(TIMING_MODES) {
    set file [open [file join $::env(VIEWS_DIR) $::env(DESIGN_TOP)_$mode.sdc] w]
    puts $file [join [flatten [file join $::env(CONSTRAINTS_DIR) $mode.sdc]] \n]
    close $file
}
