# Set-choice size in ASAP7

yosys -import

set flow_home $::env(FLOW_HOME)
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set out_dir $::env(SIZE_OUT)
file mkdir $out_dir

# Read the SS libraries of the flow's two flavors
set lib_files {}
set lib_args {}
foreach flavor {LVT SLVT} {
  foreach lib [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                 OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
                 SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    lappend lib_files $lib_dir/asap7sc7p5t_$lib
    lappend lib_args -liberty $lib_dir/asap7sc7p5t_$lib
  }
}
set dont_use_args {}
foreach cell $::env(SIZE_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Read the cells as boxes, as the flow does, so that the RTL can place kit cells
read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files

# Elaborate at six sets, with set 0 always permitted as in a lane
# The patched module also takes valid_s6.
set defines [expr {$::env(SIZE_ECO) ? {-D SIZE_ECO} : {}}]
read_slang -G NUM_SETS=6 {*}$defines $::env(SIZE_RTL) $::env(SIZE_TOP_RTL) --top crm_set_choice_size
hierarchy -check -top crm_set_choice_size
synth -flatten -run :fine -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

# Move the ECO logic into a module of its own
# The cone behind the two new flops and the hold of lowest_s7 are cut at the registers and nets
# that the base already has, so that they are mapped as the ECO adds them to the frozen netlist,
# apart from the base's logic.
if {$::env(SIZE_SPLIT)} {
  select -set new_flops w:u_set_choice.stay2_s7 w:u_set_choice.h %u %ci1 t:*dff* %i
  select -set hold_logic w:u_set_choice.lowest_next_s6 %ci*:-\$dff,\$dffe,\$sdff,\$sdffe,\$sdffce
  select -set new_logic @new_flops %ci1 \
    %ci*:-\$dff,\$dffe,\$sdff,\$sdffe,\$sdffce:u_set_choice.limit_s6:u_set_choice.stay_state @hold_logic %u
  submod -name crm_set_choice_eco @new_logic
}

# Map as the flow does
synth -top crm_set_choice_size -run fine: -noabc
opt -purge
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $flow_home/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $out_dir/abc.constr -D 841.7
opt_clean -purge

# Report the cells of each module
tee -o $out_dir/stat.txt stat {*}$lib_args

# Count the kit cells of the ECO logic and the inverters on its register inputs
# The frozen netlist's flops have QN outputs, so an inverter that the split leaves behind a
# register input of the ECO logic is the flop's own output and no added cell. The cut nets
# limit_s6 and stay_state are logic, and inverters on them count.
if {$::env(SIZE_SPLIT)} {
  tee -o $out_dir/kit_cells.txt select -count crm_set_choice_eco/c:u_set_choice.*
  tee -o $out_dir/register_inverters.txt select -count crm_set_choice_eco/i:* \
    crm_set_choice_eco/w:u_set_choice.limit_s6 crm_set_choice_eco/w:u_set_choice.stay_state %u %d \
    %co1:+\[A\] crm_set_choice_eco/t:INV* %i
}

# Write the netlist for the S6 timing
write_verilog -noattr $out_dir/netlist.v
