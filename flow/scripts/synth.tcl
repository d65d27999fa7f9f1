yosys -import

set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/scripts/platform.tcl
file mkdir $results/reports

# kit cells and srams as black boxes
set slow_libs [cell_libs SS $::env(LOGIC_FLAVORS)]
foreach lib [concat $slow_libs [sram_libs]] {
  read_liberty -lib $lib
}

set slang_args [list --threads $::env(THREADS) --top $level --ignore-assertions]
foreach {name value} $::env(PARAMETERS) {
  lappend slang_args -G $name=$value
}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# generic synthesis, adders as kogge-stone prefix trees
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# registers named after the signals they hold
yosys rename -wire

# flops only to cells that have a scan twin
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline [cell_libs SS $::env(FLOP_FLAVOR)] *SEQ*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic mapped for delay over every flavor
# ABC gets no drive or load constraints, so it inserts no buffers and sizes
# nothing: buffering and sizing are left to placement, which sees the wires.
set liberty_args {}
foreach lib [lsearch -all -inline -not $slow_libs *SEQ*] {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

set tag [string map {VT {}} $::env(FLOP_FLAVOR)]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

set stat_args {}
foreach lib [concat $slow_libs [sram_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $results/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# A black box keeps the parameters that the front end gave it, which
# OpenROAD's netlist reader does not take, and a hardened block has none.
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  set channel [open $results/1_synth.v]
  set netlist [read $channel]
  close $channel
  set pattern [format {(\n *%s) #\((\s*\.\w+\([^()]*\),?)*\s*\)} $module]
  regsub -all $pattern $netlist {\1} netlist
  set channel [open $results/1_synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}
