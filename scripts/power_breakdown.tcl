foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_CLOCKS POWER_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_CLOCKS)] {
    if {![file readable $file]} {
        puts "Error: cannot read $file"
        exit 1
    }
}

# design
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

# every port is driven by sg13g2_buf_4 and loaded with 10 fF, as in the flat configuration's port entries
set signal_inputs {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "input"} { lappend signal_inputs $port }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $signal_inputs
set_load -pin_load 0.010 [all_outputs]

# activity of the power run: one line per pin or port with transitions per second and duty, then the
# sign-off's own code that applies it, which is not run here
set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string match {foreach *} $line]} break
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        puts "Error: $::env(POWER_ACTIVITY):$line_number: unparsed line: $line"
        exit 1
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
}
close $stream
if {[dict size $activity] == 0} {
    puts "Error: $::env(POWER_ACTIVITY) holds no activity"
    exit 1
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

set annotated 0
set missing {}
foreach port $signal_inputs {
    set name [plain $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        lappend missing $name
    }
}
set pins 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set prefix [plain $inst]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set name $prefix.[get_property $pin lib_pin_name]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        } else {
            lappend missing $name
        }
    }
}
puts "activity: [dict size $activity] entries, $annotated of [expr {$pins + [llength $signal_inputs]}] pins and ports annotated"
if {[llength $missing]} {
    puts "Error: [llength $missing] pins have no activity, first [lrange $missing 0 4]"
    exit 1
}

# power per instance, before clocks exist, so that every pin keeps its annotated activity
set scene [sta::cmd_scene]
set power [dict create]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set power [plain $inst] [lrange [sta::instance_power $inst $scene] 0 2]
}

# clock cells drive a clock, with the scan multiplexers held in functional operation
source $::env(POWER_CLOCKS)
foreach port {scan_en scan_mode} {
    if {[llength [get_ports -quiet $port]]} { set_case_analysis 0 [get_ports $port] }
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { dict set clock_cells [plain [$pin instance]] 1 }
}
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }

# table
set table [open $::env(POWER_TSV) w]
puts $table [join {instance cell kind internal_w switching_w leakage_w fanout} \t]
foreach inst [get_cells *] {
    set name [plain $inst]
    if {![dict exists $power $name]} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    } elseif {[dict exists $registers $name]} {
        set kind register
    } elseif {[$master getType] ne "CORE"} {
        set kind physical
    } else {
        set kind logic
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
            lappend loads [plain [$load instance]]
        }
    }
    puts $table [join [list $name [get_property $inst ref_name] $kind {*}[dict get $power $name] [join [lsort -unique $loads] ,]] \t]
}
close $table
puts "instances: [dict size $power] written to $::env(POWER_TSV)"
