#!/usr/bin/env bash
# Frame-reading mutant proof

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/frame_reading_proof.sh prove|expect-difference hold|last_read_bit3 FOLDER"
    exit 2
}
[ $# -eq 3 ] || usage
action=$1
mutant=$2
folder=$3
case "$action" in
    prove|expect-difference) ;;
    *) usage ;;
esac
case "$mutant" in
    hold|last_read_bit3) ;;
    *) usage ;;
esac

: "${SYNTH_TOOL:=gatesyn}" "${EQUIV_TOOL:=eqcheck}" "${THREADS:=4}" "${EQUIV_BUDGET_S:=600}"
# RTL_DIR names a patched design copy's RTL folder in place of the frozen one
: "${RTL_DIR:=rtl}"
rtl=${RTL_DIR%/}
[ -f "$rtl/rxbf_frame.sv" ] && [ -f "$rtl/rxbf_table_ctrl.sv" ] || { echo "frame_reading_proof: no frame and table controllers in $rtl"; exit 1; }
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
top=rxbf_frame_tables
wrapper=tests/frame_reading/rxbf_frame_tables.sv

say() {
    echo "frame_reading_proof: $*"
}

# Make the mutant in a copy of the two controllers
rm -rf "$folder"
mkdir -p "$folder/rtl" "$folder/in"
folder=$(realpath "$folder")
cp "$rtl/rxbf_frame.sv" "$rtl/rxbf_table_ctrl.sv" "$folder/rtl/"
case "$mutant" in
    hold)
        # the held commit's own term stuck at 1, so that it follows the newest frame's delay reads
        file=rxbf_table_ctrl.sv
        sed -i 's/: hold && frame_reading;/: frame_reading;/' "$folder/rtl/$file"
        what="the commit hold's own term stuck at 1 in u_table_ctrl.hold" ;;
    last_read_bit3)
        file=rxbf_frame.sv
        frozen=$(sed -n "s/^ *localparam logic \[4:0\] CYCLE_LAST_READ = 5'd\([0-9]*\);$/\1/p" "$rtl/$file")
        if [ -z "$frozen" ]; then
            say "CYCLE_LAST_READ not found in $rtl/$file, so the proof cannot run"
            exit 1
        fi
        changed=$((frozen ^ 8))
        sed -i "s/CYCLE_LAST_READ = 5'd$frozen;/CYCLE_LAST_READ = 5'd$changed;/" "$folder/rtl/$file"
        what="CYCLE_LAST_READ $frozen turned to $changed (bit 3 inverted)" ;;
esac
if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    say "the change did not apply to $rtl/$file"
    exit 1
fi
say "mutant: $what, in a copy of $rtl/$file"

# The wrapper's fraction ports take the widths of the frame controller under proof (release 1.1 widens both)
in_msb=$(sed -n 's/^ *input  *logic \[\([0-9]*\):0\] *env_fraction,.*$/\1/p' "$rtl/rxbf_frame.sv")
out_msb=$(sed -n 's/^ *output  *logic \[\([0-9]*\):0\] *word_fraction,.*$/\1/p' "$rtl/rxbf_frame.sv")
if [ -z "$in_msb" ] || [ -z "$out_msb" ]; then
    say "the fraction ports of $rtl/rxbf_frame.sv were not found, so the wrapper cannot match them"
    exit 1
fi
sed -e "s/^\( *input  *logic \)\[[0-9]*:0\]\( *env_fraction,\)/\1[$in_msb:0]\2/" \
    -e "s/^\( *output  *logic \)\[[0-9]*:0\]\( *word_fraction,\)/\1[$out_msb:0]\2/" \
    "$wrapper" > "$folder/rtl/rxbf_frame_tables.sv"
for port in "env_fraction $in_msb" "word_fraction $out_msb"; do
    set -- $port
    grep -Eq "^ *(input|output) +logic \[$2:0\] +$1,\$" "$folder/rtl/rxbf_frame_tables.sv" \
        || { say "the wrapper's $1 port did not take the width [$2:0]"; exit 1; }
done
wrapper=$folder/rtl/rxbf_frame_tables.sv
say "wrapper ports env_fraction [$in_msb:0] and word_fraction [$out_msb:0]"

# Read the SS corner RVT cells
lib_args=()
libs=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(realpath "$kit"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*)")
    lib_args+=(--lib "${libs[-1]}")
done

# Write the references of the frozen and the changed pair, and a netlist of the changed pair
reference() {
    local name=$1
    shift
    say "reference of the $name RTL"
    "$SYNTH_TOOL" ref --top $top "${lib_args[@]}" --threads "$THREADS" --findings "$folder/in/$name.findings" \
        -o "$folder/in/$name.v" "$@" > "$folder/$name.log" 2>&1 \
        || { tail -20 "$folder/$name.log"; say "the $name reference was not written"; exit 1; }
    if grep -q '^stop' "$folder/in/$name.findings"; then
        grep '^stop' "$folder/in/$name.findings"
        say "the $name reference was refused"
        exit 1
    fi
}
reference frozen "$rtl/rxbf_frame.sv" "$rtl/rxbf_table_ctrl.sv" "$wrapper"
reference changed "$folder/rtl/rxbf_frame.sv" "$folder/rtl/rxbf_table_ctrl.sv" "$wrapper"

say "netlist of the changed RTL"
"$SYNTH_TOOL" --top $top "${lib_args[@]}" --threads "$THREADS" --same-polarity -o "$folder/in/netlist.v" \
    "$folder/rtl/rxbf_frame.sv" "$folder/rtl/rxbf_table_ctrl.sv" "$wrapper" > "$folder/synth.log" 2>&1 \
    || { tail -20 "$folder/synth.log"; say "synthesis failed"; exit 1; }

# Compare from a reset of one core cycle, with every register free, so that the changed controller's own
# state may differ from the frozen one wherever no output shows it
quoted=$(printf "'%s', " "${libs[@]}")
proof() {
    local golden=$1
    local golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/$golden.findings"; then
        golden_x=dont_care
    fi
    cat > "$folder/$golden.yaml" <<EOF
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/netlist.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {rst: 1}
reset_cycles: 1
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
budget_wall_s: $EQUIV_BUDGET_S
threads: $THREADS
report_json: '$golden.json'
log_file: '$golden.eqcheck.log'
EOF
    # The checker refuses a path through a symbolic link, so it runs in the real folder
    local status=0
    (cd "$folder" && "$EQUIV_TOOL" --config "$golden.yaml") > "$folder/$golden.out" 2>&1 || status=$?
    grep -h "Verdict:" "$folder/$golden.out" | sed 's/^.*Verdict: /frame_reading_proof: verdict: /'
    grep -h -m 3 "Found difference for PO" "$folder/$golden.out" | sed 's/^.*Found difference for /frame_reading_proof: difference at /' || true
    return $status
}

# Tie the netlist to the changed RTL first, so that a difference below is the change and not synthesis
say "netlist against the changed RTL"
status=0
proof changed || status=$?
if [ $status -ne 0 ]; then
    say "FAIL: the netlist is not proved equal to the changed RTL (exit $status, see $folder/changed.out)"
    exit 1
fi

say "netlist against the frozen RTL"
status=0
proof frozen || status=$?
case "$action:$status" in
    prove:0)
        say "PASS: $what changes no output of $top" ;;
    prove:1)
        say "FAIL: $what changes an output of $top (see $folder/frozen.out)"
        exit 1 ;;
    expect-difference:1)
        say "PASS: the checker finds the difference that $what makes" ;;
    expect-difference:0)
        say "FAIL: $what was proved to change nothing, which it must not"
        exit 1 ;;
    *)
        say "FAIL: no answer (exit $status, see $folder/frozen.out)"
        exit 1 ;;
esac
