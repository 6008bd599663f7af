# the clock-pin part of each register's internal power: the other pins of
# every register lose their toggles, keeping their duty, and what internal
# power is left is the clock pin's

fconfigure stdout -buffersize 1000000
if {[catch {

foreach lib $::pcp::libs { read_liberty $lib }
read_db $::pcp::odb
if {$::pcp::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::pcp::spef] 1]
    read_spef $::pcp::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
set here [pwd]
cd [file dirname $::pcp::ports]
source $::pcp::ports
cd $here
namespace eval ::so {}
source $::pcp::activity

set masters [dict create]
foreach master $::pcp::masters { dict set masters $master 1 }
set flops {}
foreach inst [sta::network_leaf_instances] {
    if {[dict exists $masters [get_property $inst ref_name]]} { lappend flops $inst }
}
puts "REGISTERS [llength $flops]"
flush stdout

set full [dict create]
foreach inst $flops { dict set full $inst [sta::instance_power $inst [sta::cmd_scene]] }
puts "FULL POWER READ"
flush stdout

# All pins are read before any is set: a setting makes the timer propagate
# the activities again at the next reading.
set others {}
foreach inst $flops {
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq $::pcp::clock_pin} { set clocked 1; continue }
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "user"} {
            error "[get_full_name $pin] has no activity from the run ([lindex $activity 2])"
        }
        lappend others $pin [lindex $activity 1]
    }
    if {!$clocked} { error "[get_full_name $inst] has no connected $::pcp::clock_pin pin" }
}
foreach {pin duty} $others { sta::set_power_pin_activity $pin 0 $duty }
puts "ZEROED PINS [expr {[llength $others] / 2}]"
flush stdout

set table [open $::pcp::table.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w"
foreach inst $flops {
    set clock [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[dict get $full $inst] [lindex $clock 0] [lindex $clock 1]] \t]
}
close $table
file rename -force $::pcp::table.new $::pcp::table

} message]} { puts "Error: $message"; exit 1 }
puts "SCRIPT FINISHED"
