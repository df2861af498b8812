proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc mw {watts} {
    format %.4f [expr {$watts * 1e3}]
}

set power_dir [required POWER_DIR]
set odb_file [required ODB_FILE]
set spef_file [required SPEF_FILE]
set activity_file [required ACTIVITY_FILE]
set liberty_files [required LIBERTY_FILES]
set result_file [required RESULT_FILE]
set tolerance 0.005

foreach file [list {*}$liberty_files $odb_file $spef_file $activity_file \
                  $power_dir/ports.sdc $power_dir/instances.tsv] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# same inputs as the sign-off power run
foreach file $liberty_files { read_liberty $file }
read_db $odb_file

set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $activity_file

# registers, without the memories
set registers {}
foreach inst [all_registers -cells] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { fail "register [get_full_name $inst] has no Liberty cell" }
    if {![string match sg13g2_* [get_name $cell]]} continue
    lappend registers $inst
}
if {[llength $registers] == 0} { fail "no registers found" }

proc group_power {instances} {
    set sum {0.0 0.0 0.0}
    foreach inst $instances {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
        lassign $sum sum_internal sum_switching sum_leakage
        set sum [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                     [expr {$sum_leakage + $leakage}]]
    }
    return $sum
}

proc design_total {} {
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return $total
}

# sign-off figures
set signoff_total 0.0
set signoff_register_internal 0.0
foreach inst $registers { set is_register([string map {\\ {}} [get_full_name $inst]]) 1 }
set table [open $power_dir/instances.tsv]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "instances.tsv: cannot parse '$line'" }
    lassign $fields name cell internal switching leakage total
    set signoff_total [expr {$signoff_total + $total}]
    if {[info exists is_register($name)]} {
        set signoff_register_internal [expr {$signoff_register_internal + $internal}]
    }
}
close $table

# before the override
set total_before [design_total]
lassign [group_power $registers] internal_before switching_before leakage_before
foreach {label ours theirs} [list total $total_before $signoff_total \
                                 "register internal" $internal_before $signoff_register_internal] {
    set deviation [expr {abs($ours - $theirs) / $theirs}]
    puts [format "%-18s here %s mW, sign-off %s mW, %.3f%% apart" $label [mw $ours] [mw $theirs] \
              [expr {$deviation * 100}]]
    if {$deviation > $tolerance} { fail "$label does not reproduce the sign-off figure" }
}

# data, scan and reset pins still
# Only the transition density is cleared. Each pin keeps its duty, because
# the state-dependent clock-pin tables and leakage are weighed by it. The
# duties are all read before the first change, since every change makes the
# next activity query propagate again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [$pin liberty_port]
        if {[get_property $port is_register_clock]} continue
        if {[get_property $pin direction] ni {input output}} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
set cleared [expr {[llength $still] / 2}]
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0.0 $duty }
if {$cleared == 0} { fail "no register pin was cleared" }

set total_after [design_total]
lassign [group_power $registers] internal_after switching_after leakage_after
set others_before [expr {$total_before - $internal_before - $switching_before - $leakage_before}]
set others_after [expr {$total_after - $internal_after - $switching_after - $leakage_after}]
if {abs($others_after - $others_before) > 1e-6 * $total_before} {
    fail "clearing the register pins changed the power of other cells"
}

set clock_pin $internal_after
set data [expr {$internal_before - $internal_after}]
set result [open $result_file w]
puts $result "registers [llength $registers]"
puts $result "cleared_pins $cleared"
puts $result "total_w $total_before"
puts $result "register_internal_w $internal_before"
puts $result "register_clock_pin_internal_w $clock_pin"
puts $result "register_data_internal_w $data"
puts $result "register_switching_w $switching_before"
puts $result "register_switching_without_data_w $switching_after"
close $result

puts "registers [llength $registers], pins cleared $cleared"
puts "register internal [mw $internal_before] mW: clock pins [mw $clock_pin] mW, data [mw $data] mW"
puts "register switching [mw $switching_before] mW, with data pins still [mw $switching_after] mW"
