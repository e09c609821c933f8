# Equivalence of a netlist of cheget_l1d with the RTL
# tclsh tools/eqcheck/run.tcl -netlist FILE -hints DIR -work DIR [-parameter NAME=VALUE] [-budget S] [-threads N]

set netlist ""
set hints ""
set work ""
set parameters {}
set budget 1800
set threads 4
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist $value }
        -hints { set hints $value }
        -work { set work $value }
        -parameter { lappend parameters $value }
        -budget { set budget $value }
        -threads { set threads $value }
        default { error "unknown option $option" }
    }
}
foreach {name value} [list -netlist $netlist -hints $hints -work $work] {
    if {$value eq ""} {
        error "$name is needed"
    }
}

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

# Libraries
set lib_dir [exec realpath $env(PLATFORM_DIR)/lib/NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    lappend libraries $lib_dir/$macro.lib
}
set library_words {}
foreach library $libraries {
    lappend library_words --lib $library
}

# Reference
# The flow rewires scan_out when it stitches the chains, so that port is left
# out on both sides. scan_en is held low in the job.
set parameter_words {}
foreach parameter $parameters {
    lappend parameter_words -G$parameter
}
exec gatesyn ref --top cheget_l1d {*}$library_words {*}$parameter_words \
    --remove-port scan_out --findings $work/in/findings.txt \
    -o $work/in/ref.v -f rtl/files.f >@ stdout 2>@ stderr

# Netlist without scan_out
set file [open $netlist]
set text [read $file]
close $file
set header_pattern {(module\s+cheget_l1d\s*\()([^;]*)(\)\s*;)}
if {![regexp -indices $header_pattern $text -> open ports close]} {
    error "$netlist has no module cheget_l1d"
}
set port_list [string range $text {*}$ports]
set port_list [regsub {,\s*scan_out\s*(?=,|$)} $port_list ""]
set port_list [regsub {^\s*scan_out\s*,} $port_list ""]
set text [string replace $text {*}$ports $port_list]
set top_start [lindex $open 0]
set body [string range $text $top_start end]
if {![regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]} {
    error "$netlist has no output scan_out"
}
set file [open $work/in/net.v w]
puts -nonewline $file "[string range $text 0 [expr {$top_start - 1}]]$body"
close $file

file copy $hints $work/in/hints

# Job
set file [open [file join [file dirname [info script]] cheget_l1d.job]]
set job [read $file]
close $file
set job [string map [list @LIBERTY@ [join $libraries "', '"] @BUDGET@ $budget @THREADS@ $threads] $job]
set file [open $work/cheget_l1d.job w]
puts -nonewline $file $job
close $file

# Only exit 0 is a proof: 1 is a difference and 2 or more no answer.
cd $work
set status [catch {exec eqcheck --config cheget_l1d.job >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence not proved (exit $code)"
    exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
}
puts "equivalence proved"
