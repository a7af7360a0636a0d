# ============================================================================
# clock_report.tcl    Clock skew, insertion and bank lead on extracted wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]

set stage           [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]

# The routed wires are extracted once and read back for each corner, so
# both corners are annotated.
open_clocked_stage $stage
set spef_file $build_dir/clock_report.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

# Arrivals are taken at the rising edge, midway between early and late, from
# the clock pin at the southwest corner. Skew counts register clock pins
# only. Insertion is the latest of these arrivals.
set failures {}
puts "Clock tree of $stage, extracted parasitics"
puts [format "%-10s %-6s %6s %9s %9s %9s %9s %9s" \
    Clock Corner Pins "First ps" "Last ps" "Mean ps" "Skew ps" "Insert ps"]
foreach corner {slow fast} {
    set all_pins {}
    foreach clock {clk aclk both} {
        if {$clock eq "both"} {
            set pins $all_pins
        } else {
            set pins [register_clock_pins $clock]
            lappend all_pins {*}$pins
        }
        if {$pins eq {}} {
            error "no register clock pins on $clock"
        }
        lassign [arrival_spread $pins $corner] first last mean
        set skew [expr {$last - $first}]
        puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" \
            $clock $corner [llength $pins] $first $last $mean $skew $last]
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps at %s over %.1f ps" $clock $skew $corner $skew_limit]
        }
        if {$last > $insertion_limit} {
            lappend failures [format "%s insertion %.1f ps at %s over %.1f ps" $clock $last $corner $insertion_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------------

# Lead of each bank clock pin over the mean arrival of the registers that
# drive the bank's inputs
puts ""
puts [format "%-36s %9s %9s" "Bank clock pin" "Lead SS" "Lead FF"]
set leads {slow {} fast {}}
set banks [lmap cell [get_cells -filter "ref_name =~ fakeregfile_*" *] {get_full_name $cell}]
foreach bank [lsort -dictionary $banks] {
    set registers [bank_register_pins [get_cells $bank]]
    foreach pin_name {rclk wclk} {
        set pin  [get_pins $bank/$pin_name]
        set line [format "%-36s" [string map {u_staging_buffer. "" .u_bank.u_macro ""} $bank]/$pin_name]
        foreach corner {slow fast} {
            set lead [expr {[lindex [arrival_spread $registers $corner] 2] - [clock_arrival $pin $corner]}]
            dict lappend leads $corner $lead
            append line [format " %9.1f" $lead]
        }
        puts $line
    }
}
foreach corner {slow fast} {
    set values [dict get $leads $corner]
    puts [format "Bank lead %-5s  %.1f to %.1f ps, mean %.1f ps" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# The banks are clocked ahead of their input registers on purpose. The
# spread over the register and bank clock pins together is held to the skew
# limit as well.
set bank_pins {}
foreach bank $banks {
    lappend bank_pins [get_pins $bank/rclk] [get_pins $bank/wclk]
}
foreach corner {slow fast} {
    lassign [arrival_spread [concat [register_clock_pins clk] [register_clock_pins aclk] $bank_pins] $corner] \
        first last mean
    lassign [arrival_spread $bank_pins $corner] bank_first bank_last bank_mean
    puts [format "Bank pins %-5s  %.1f to %.1f ps; with the registers %.1f to %.1f ps, spread %.1f ps" \
        $corner $bank_first $bank_last $first $last [expr {$last - $first}]]
    if {$last - $first > $skew_limit} {
        lappend failures [format "spread with the bank pins %.1f ps at %s over %.1f ps" \
            [expr {$last - $first}] $corner $skew_limit]
    }
}

puts ""
if {$failures ne {}} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts [format "PASS skew within %.1f ps and insertion within %.1f ps at both corners" \
    $skew_limit $insertion_limit]
