yosys -import

set block $::env(BLOCK)
set out build/$block
file mkdir $out
source build/tech/tech.tcl

# sources
set channel [open designs/$block.json r]
set description [read $channel]
close $channel
regsub {"bench"\s*:\s*\{[^\}]*\}} $description {} description
if {![regexp {"top"\s*:\s*"([^"]+)"} $description -> top] ||
  ![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
  error "designs/$block.json: no top or files"
}
set sources [regexp -all -inline {[^",\s]+} $file_list]

# macros with a design of their own are hardened partitions
set partitions {}
regexp {"macros"\s*:\s*\[([^\]]*)\]} $description -> macro_list
foreach macro [regexp -all -inline {[^",\s]+} $macro_list] {
  if {[file exists designs/$macro.json]} {
    lappend partitions $macro
  }
}

# libraries
# Mapping uses LVT at SS alone. SLVT is left to timing repair, which has to
# keep it under its share of the cells.
set map_libs [lsearch -all -inline -glob $corner_libs(SS) *_LVT_*]
set seq_lib [lsearch -inline -glob $map_libs *_SEQ_*]
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# partitions
# A partition comes in as a black box with its RTL ports. Its own file is then
# left out, so that the top's instances refer to that one module by its name.
foreach partition $partitions {
  read_slang -j 4 --top $partition {*}$sources
  hierarchy -top $partition
  blackbox $partition
  hierarchy -top $partition
  set sources [lsearch -all -inline -exact -not $sources rtl/$partition.sv]
}

# elaboration
read_slang -j 4 --keep-hierarchy --top $top {*}$sources
hierarchy -check -top $top

# A register whose wire is marked keep copies another for placement, so it
# is not merged with its twin.
setattr -set keep 1 w:* a:keep %i %ci1 {t:$dff} %i

# generic synthesis, hierarchy kept
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
opt_clean

# Registers are named after their output wires before mapping, so that the
# netlist keeps the RTL's register names.
splitnets
yosys rename -wire {t:$_*DFF*}

# flops and logic
# The ABC script balances the logic for delay (&if -g, &synch2) before
# mapping, and then buffers and sizes for the loads.
dfflibmap -liberty $seq_lib {*}$dont_use_args
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}
abc -D 1000 -script flow/synth/abc.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# cells per unit
tee -q -o $out/synth_stat.txt stat -top $top {*}$liberty_args {*}$macro_args
tee -q -o $out/synth_stat.json stat -json -top $top {*}$liberty_args {*}$macro_args

source flow/synth/units.tcl

# Synchronizer flops stay out of the scan chains. They are marked here,
# while their modules are still known, and listed after flattening.
setattr -set synchronizer 1 {tlc_sync$*/t:*DFF*} {tlc_sync_clear$*/t:*DFF*} {tlc_reset_sync$*/t:*DFF*}

flatten
opt_clean -purge
check -assert
tee -q -o $out/synth_sync_flops.txt select -list a:synchronizer
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -q -o $out/synth_flat_stat.txt stat {*}$liberty_args {*}$macro_args
