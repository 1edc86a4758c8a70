package require json
source flow/common/kit.tcl

proc fail {message} {
    puts stderr "equivalence: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {words} {
    return "\[[join [lmap word $words { string cat ' $word ' }] {, }]\]"
}

# DESIGN
set design [json::json2dict [read_text $::env(EQUIV_DESIGN)]]
set top [dict get $design top]
set rtl_files [dict get $design files]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]
set dropped_outputs $::env(EQUIV_DROP)
set threads $::env(THREADS)
set fault [expr {[info exists ::env(EQUIV_FAULT)] && $::env(EQUIV_FAULT)}]
set expect_difference [expr {[info exists ::env(EQUIV_EXPECT)] && $::env(EQUIV_EXPECT) eq "different"}]
# Hardened blocks stand as boxes, compared at their pins, by their timing views.
set block_libs [expr {[info exists ::env(EQUIV_BLOCK_LIBS)] ? $::env(EQUIV_BLOCK_LIBS) : {}}]
set resets [expr {[info exists ::env(EQUIV_RESET)] ? $::env(EQUIV_RESET) : {}}]

set libs {}
foreach lib [concat [kit_libs SS] $macro_libs $block_libs] { lappend libs [exec realpath $lib] }

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so
# it runs in the resolved folder with every input one level below.
file delete -force $::env(EQUIV_DIR)
file mkdir $::env(EQUIV_DIR)/in
set work [exec realpath $::env(EQUIV_DIR)]
foreach input [list $::env(EQUIV_NETLIST) $::env(EQUIV_STAGES)/hints.lec] {
    if {![file exists $input]} { fail "missing $input" }
}

# REFERENCE
set ref_options [list --top $top --threads $threads --findings $work/in/ref.findings -o $work/in/ref.v]
foreach lib $libs { lappend ref_options --lib $lib }
foreach word $::env(EQUIV_PARAMETERS) { lappend ref_options -G $word }
if {[dict exists $design defines]} {
    dict for {name value} [dict get $design defines] { lappend ref_options -D $name=$value }
}
foreach port $dropped_outputs { lappend ref_options --remove-port $port }
if {[catch {exec gatesyn ref {*}$ref_options {*}$rtl_files >@ stdout 2>@ stderr}]} {
    fail "no reference was written"
}

# NETLIST COPY
# The scan outputs leave the port list and stay as wires, as in the reference.
set netlist [read_text $::env(EQUIV_NETLIST)]
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $netlist -> header]} {
    fail "no module $top in $::env(EQUIV_NETLIST)"
}
lassign $header first last
set ports [lmap port [split [string range $netlist $first $last] ,] { string trim $port }]
foreach port $dropped_outputs {
    if {$port ni $ports} { fail "no port $port on $top" }
    set ports [lsearch -all -inline -not -exact $ports $port]
    set pattern [format {^([ \t]*)output([ \t]+(\[[^]]*\][ \t]*)?%s[ \t]*;)} $port]
    if {![regsub -line $pattern $netlist {\1wire\2} netlist]} { fail "no declaration of $port" }
}
set netlist [string replace $netlist $first $last [join $ports ",\n    "]]

# The self-test turns the first inverter of the copy into a buffer.
if {$fault} {
    if {![regexp -line {^[ \t]*(INVx1_\S+)[ \t]+(\S+)} $netlist -> master instance]} { fail "no inverter to turn" }
    regsub -line {^([ \t]*)INVx1_} $netlist {\1BUFx2_} netlist
    puts "equivalence: $instance ($master) is a buffer in the copy"
}
write_text $work/in/net.v $netlist

# HINTS
# The stages of synthesis guide the search, and nothing in them is taken on trust.
file copy $::env(EQUIV_STAGES) $work/in/stages

# JOB
# The proof takes seconds with the hints and about a minute without them. The budget
# only ends a run that would hang.
set constants [join [lmap word $::env(EQUIV_HOLD) { string map {= {: }} $word }] {, }]
# A top with two clocks finds no relation between its registers unless the proof
# starts from its resets, and it needs the glitch rule off, so glitches on clocks
# and resets are not looked for there (the sign-off judges the crossings).
set reset_lines {}
if {[llength $resets]} {
    set reset_map [join [lmap word $resets { string map {= {: }} $word }] {, }]
    set reset_lines [list "reset: {$reset_map}" {reset_cycles: 8}]
}
if {[llength $clocks] > 1} { lappend reset_lines {control_rule: off} }
write_text $work/job.yaml [join [list \
    {input_paths:} \
    {  - ['in/ref.v', 'in/ref.v.boxes']} \
    {  - ['in/net.v', 'in/ref.v.boxes']} \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted $libs]" \
    {mode: replace} \
    {*}$reset_lines \
    {golden_x: free} \
    {coarse_cells: true} \
    "clock: [quoted $clocks]" \
    "constants: {$constants}" \
    {hints: ['in/stages']} \
    "threads: $threads" \
    {budget_wall_s: 300} \
    {report_json: 'report.json'} \
    {log_file: 'eqcheck.log'} \
    {}] \n]

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference, and 2 is no answer.
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} { fail "eqcheck did not run: $message" }
    set status [lindex $code 2]
}
if {![file exists report.json]} { fail "no report" }
set report [json::json2dict [read_text report.json]]
puts "equivalence: [dict get $report verdict], exit $status,\
    [format %.1f [dict get $report resources wall_s]] s on $threads threads"

if {$fault || $expect_difference} {
    if {$status != 1} { fail "the netlist was not refused (exit $status)" }
    puts "equivalence: the [expr {$fault ? "faulty" : "older"}] netlist was refused"
} elseif {$status != 0 || [dict get $report verdict] ne "EQUIVALENT"} {
    fail "[dict get $report why] (exit $status)"
} else {
    set open 0
    foreach side [dict get $report designs] { incr open [dict get $side compare_points open] }
    puts "equivalence: [dict get $report counted outputs_compared] outputs and\
        [dict get $report counted box_pins_compared] macro pins compared, $open points open"
    puts "equivalence: [dict get $report claim]"
}
