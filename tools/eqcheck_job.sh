#!/bin/sh
# Proves a netlist of the flow equal to the RTL with eqcheck, in two jobs: the RTL against the
# synthesized netlist, guided by the synthesis stages, then that netlist against the flow's
# netlist register by register. Scan is held off in both.
# usage: tools/eqcheck_job.sh FILE_LIST LANES SYNTH_NETLIST STAGES NETLIST WORK_DIR THREADS
set -eu
file_list=$1
lanes=$2
synth_netlist=$(realpath "$3")
stages=$(realpath "$4")
netlist=$(realpath "$5")
threads=$7
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$6")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

libs=""
for vt in L SL; do
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib"
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# The scan outputs are driven from the chains in the layout and tied low in the RTL, so they
# become inner wires of each netlist.
without_scan_out() {
    perl -0777 -pe 's{^(module tania_xeq\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
        $ports =~ s/\bscan_out\b\s*,?//; $ports =~ s/,\s*$/\n    /; "$head$ports$tail"}sme;
        s/^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out;/$1wire$2 scan_out;/m' "$1"
}

# RTL against the synthesized netlist
options=""
sources=""
while read -r word rest; do
    case $word in
        -include) options="$options -I $rest" ;;
        -define) options="$options -D $rest" ;;
        *) sources="$sources $word" ;;
    esac
done < "$file_list"
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top tania_xeq -G LANES="$lanes" $lib_flags $options --remove-port scan_out \
    --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $sources
without_scan_out "$synth_netlist" > "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tania_xeq'
verilog_design2_top: 'tania_xeq'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# synthesized netlist against the flow's netlist
# The pulse rule is off here: the flow resizes and rebuilds the logic ahead of the clock gates'
# enables, and an integrated clock gate latches its enable, so a pulse there reaches no clock.
without_scan_out "$synth_netlist" > "$work/layout/in/golden.v"
without_scan_out "$netlist" > "$work/layout/in/net.v"
cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: 'tania_xeq'
verilog_design2_top: 'tania_xeq'
liberty_files: [$lib_list]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work/rtl"
eqcheck --config job.yaml
cd "$work/layout"
eqcheck --config job.yaml
