# ============================================================================
# synth.tcl
# Yosys synthesis to the kit's cells, register names kept
# ============================================================================

yosys -import
source flow/$::env(BLOCK)/setup.tcl

set rtl      $::env(RTL)
set netlist  $build/synth.v
set work     $build/synth
file mkdir $work

# ============================================================================
# Libraries
# ============================================================================

# Yosys and ABC read the Liberty uncompressed, so copies go to the build.
set slow_libs {}
foreach lib [kit_libs SS] {
    set copy $work/[file rootname [file tail $lib]].lib
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $copy
    } else {
        file copy -force $lib $copy
    }
    lappend slow_libs $copy
}

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Elaboration
# ============================================================================

read_verilog -defer {*}$rtl
hierarchy -check -top $design -chparam LANES $lanes

# Registers are named inside their own modules before flattening, so that
# every flop keeps its instance path (u_ref_west.q[7]_reg).
synth -top $design -run :fine
synth -top $design -run fine:check -noabc
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*

flatten

# Synchronizer instances, so that the scan swap leaves their flops alone
select -set syncs t:\$scopeinfo a:module=bbmd_sync %i t:\$scopeinfo a:module=bbmd_reset_sync %i %u
tee -q -o $work/syncs.txt select -list @syncs
delete t:\$scopeinfo
opt -purge

# ============================================================================
# Cell mapping
# ============================================================================

set seq_lib [lindex [lsearch -all -inline $slow_libs *SEQ*] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $work/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $buffer_cell"
puts $stream "set_load $abc_load_ff"
close $stream

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $abc_delay

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge
check

# ============================================================================
# Results
# ============================================================================

tee -q -o $work/stat.txt stat -liberty [lindex $slow_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $netlist
