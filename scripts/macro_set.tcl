#!/usr/bin/env tclsh
# ============================================================================
# macro_set.tcl : kit macro views less withdrawn shapes
# ============================================================================

set withdrawn {fakeram_256x64}

if {[llength $argv] != 1} {
    puts stderr "usage: macro_set.tcl OUTPUT_DIR"
    exit 2
}
set output [file normalize [lindex $argv 0]]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "macro_set: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# Macros of the kit
proc macro_names {lef} {
    set handle [open $lef]
    set names {}
    set current ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set current $name
        } elseif {$current ne "" && [regexp {^\s*CLASS\s+BLOCK\M} $line]} {
            lappend names $current
            set current ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $current} {
            set current ""
        }
    }
    close $handle
    return $names
}

set macros {}
foreach lef [lsort [glob -directory [file join $platform lef] *.lef]] {
    foreach name [macro_names $lef] {
        dict set macros $name lef $lef
    }
}
if {![dict size $macros]} {
    puts stderr "macro_set: no macro LEF under $platform/lef"
    exit 1
}

# Views of each macro
dict for {name views} $macros {
    set liberty [file join $platform lib NLDM $name.lib]
    if {[file exists $liberty]} {
        dict set macros $name lib $liberty
    }
    foreach extension {sv v} {
        set model [file join $platform verilog $name.$extension]
        if {[file exists $model]} {
            dict set macros $name verilog $model
            break
        }
    }
}

# Withdrawn shapes
foreach name $withdrawn {
    if {![dict exists $macros $name]} {
        puts "macro_set: $name is not in this kit"
    }
    set macros [dict remove $macros $name]
}

# Links
file delete -force $output
foreach kind {lef lib verilog} {
    file mkdir [file join $output $kind]
}
dict for {name views} $macros {
    dict for {kind source} $views {
        file link -symbolic [file join $output $kind [file tail $source]] $source
    }
}

set listing [open [file join $output macros.txt] w]
dict for {name views} $macros {
    puts $listing [format "%-22s %s" $name [lsort [dict keys $views]]]
}
close $listing

puts "macro_set: [dict size $macros] macros in $output, withdrawn: $withdrawn"
