yosys -import

# SOURCES
# ECO_TOP, ECO_SOURCES and ECO_NETLIST name the module, its files and the gate netlist to write.
# ECO_PARAMETERS, where set, is a Tcl file that sets parameters, a list of names and values
# (the tap search of the ECO writes it).
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# ECO_DONT_USE adds masters that the mapping leaves out, those that the base frees too few of
# for the new logic, say.
set dont_use {}
set excluded {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {[info exists ::env(ECO_DONT_USE)]} {
  lappend excluded {*}$::env(ECO_DONT_USE)
}
foreach cell $excluded {
  lappend dont_use -dont_use $cell
}

set overrides {}
if {[info exists ::env(ECO_PARAMETERS)] && $::env(ECO_PARAMETERS) ne ""} {
  source $::env(ECO_PARAMETERS)
  foreach {name value} $parameters {
    lappend overrides -G $name=$value
  }
}
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_slang -D SYNTHESIS --keep-hierarchy --top $::env(ECO_TOP) {*}$overrides {*}$::env(ECO_SOURCES)
hierarchy -check -top $::env(ECO_TOP)

# GENERIC SYNTHESIS
# Hierarchy is kept until after mapping, so each bit slice is mapped alone and stays three gates.
# ECO_KEEP_STRUCTURE=1 leaves out synth's own ABC pass, which turned ECO a's prefix adders back
# into ripple carries (6.0 ns where the written form maps to 2.8 ns).
set synth_flags {}
if {[info exists ::env(ECO_KEEP_STRUCTURE)] && $::env(ECO_KEEP_STRUCTURE)} {
  lappend synth_flags -noabc
}
synth {*}$synth_flags -top $::env(ECO_TOP)
renames -wire
opt -purge
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

# MAPPING
# The flow's library, driver, load and period, with one choice-based mapping pass and area
# recovery in place of the flow's delay script, whose rounds of restructuring undo the forms
# chosen in the RTL. On r15's taps the flow's script maps ECO b in 312 cells and this one in
# 296, against a limit of 300 added cells, ties and buffers aside.
set constraints [file rootname $::env(ECO_NETLIST)].constr
set out [open $constraints w]
puts $out "set_driving_cell sg13g2_buf_4"
puts $out "set_load 6.0"
close $out
abc -script eco/abc.script -liberty $liberty {*}$dont_use -constr $constraints -D 8510

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o [file rootname $::env(ECO_NETLIST)]_cells.txt stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec -selected $::env(ECO_NETLIST)
