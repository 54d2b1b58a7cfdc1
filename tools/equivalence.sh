#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL

set -euo pipefail

usage() {
    echo "usage: tools/equivalence.sh prepare DATABASE NETLIST FOLDER"
    echo "       tools/equivalence.sh prove FOLDER"
    echo "       tools/equivalence.sh expect-difference FOLDER"
    exit 2
}

: "${SYNTH_TOOL:=gatesyn}" "${LAYOUT_TOOL:=laypnr}" "${EQUIV_TOOL:=eqcheck}" "${THREADS:=8}"
: "${EQUIV_BUDGET_S:=1200}" "${EQUIV_CLAIM:=the placed netlist equals the RTL}"
THREADS=${EQUIV_THREADS:-$THREADS}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Scan is held off, and the scan outputs, which the RTL ties low, are compared on neither side
scan_hold="scan_en: 0"
scan_outputs=scan_out

say() {
    echo "equivalence: $*"
}

# A field of a design.json: the top, its clocks, or its RTL files and include folders
design_field() {
    python3 - "$1" "$2" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "clocks":
    print(", ".join(repr(clock["port"]) for clock in design["clocks"]))
elif field == "top":
    print(design["top"])
else:
    print(" ".join(design.get(field) or []))
PYTHON
}

# A design.json given in DESIGN_JSON names the reference's RTL in place of SYNTH_RTL and SYNTH_INCLUDES
design=${DESIGN_JSON:-design.json}
if [ -n "${DESIGN_JSON:-}" ]; then
    [ -f "$design" ] || { say "no design description $design"; exit 1; }
    SYNTH_RTL=$(design_field "$design" files)
    SYNTH_INCLUDES=$(design_field "$design" inc)
fi

# The libraries that synthesis reads, by their real paths
libraries() {
    local vt group
    for vt in $SYNTH_VT; do
        for group in SEQ INVBUF SIMPLE AO OA; do
            realpath "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*
        done
    done
    for sram in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
        realpath "$kit/$sram.lib"
    done
}

prepare() {
    local database=$1 netlist=$2 folder=$3
    [ -f "$database" ] || { say "no placed database $database"; exit 1; }
    [ -f "$netlist" ] || { say "no synthesized netlist $netlist"; exit 1; }

    # Start from an empty real folder, with the inputs one level below it
    rm -rf "$folder/in" "$folder/synth" "$folder/job.yaml" "$folder/eqcheck.log" "$folder/report.json"
    mkdir -p "$folder/in" "$folder/synth"
    folder=$(realpath "$folder")

    local top clocks
    top=$(design_field "$design" top)
    clocks=$(design_field "$design" clocks)
    mapfile -t libs < <(libraries)

    # Write the reference from the RTL
    say "reference of $top from $(wc -w <<< "$SYNTH_RTL") RTL files"
    local lib_args=() include_args=() folder_name
    for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
    for folder_name in $SYNTH_INCLUDES; do include_args+=(-I "$folder_name"); done
    "$SYNTH_TOOL" ref --top "$top" "${lib_args[@]}" "${include_args[@]}" --remove-port "$scan_outputs" \
        --threads "$THREADS" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $SYNTH_RTL \
        > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; say "the reference was not written"; exit 1; }
    if grep -q '^stop' "$folder/in/ref.findings"; then
        grep '^stop' "$folder/in/ref.findings"
        say "the reference was refused"
        exit 1
    fi

    # Let an x of the reference take any value only where the reference holds one
    local golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
        golden_x=dont_care
    fi

    # Synthesize again with the inner stages kept, because without them as hints the search found no proof
    # in 27 minutes. They fit only if this run gives the netlist that was placed.
    say "synthesis again with its stages kept"
    SYNTH_RTL=$SYNTH_RTL SYNTH_INCLUDES=$SYNTH_INCLUDES SYNTH_THREADS=$THREADS SYNTH_OUT=$folder/synth \
        SYNTH_STAGES=$folder/in/stages "$SYNTH_TOOL" tools/synth_stages.tcl > "$folder/synth/synth.log" 2>&1 \
        || { tail -20 "$folder/synth/synth.log"; say "synthesis failed"; exit 1; }
    if ! cmp -s "$folder/synth/rxbf.v" "$netlist"; then
        say "synthesis gave another netlist than $netlist, so its stages would not fit the placed design"
        exit 1
    fi
    say "the netlist is the same as $netlist"

    # Write the placed netlist, and a copy without the scan outputs for the proof. A netlist may stand in for
    # the database.
    say "netlist of $database"
    DATABASE=$(realpath "$database") TOP=$top PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        PLACED_NETLIST=$folder/rxbf_placed.v PROOF_NETLIST=$folder/in/rxbf.v SCAN_OUTPUTS=$scan_outputs \
        "$LAYOUT_TOOL" -no_init -threads "$THREADS" -exit tools/equivalence_netlist.tcl \
        > "$folder/netlist.log" 2>&1 || { tail -20 "$folder/netlist.log"; say "the netlist was not written"; exit 1; }
    grep '^Equivalence netlist' "$folder/netlist.log" | sed 's/^Equivalence netlist: /equivalence: /'

    # Give the spare flops that took new registers those registers' names, which the checker pairs by
    if [ -n "${EQUIV_RENAMES:-}" ]; then
        python3 - "$EQUIV_RENAMES" "$folder/in/rxbf.v" <<'PYTHON'
import re, sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip()]
text = open(sys.argv[2]).read()
renamed = 0
for old, new in pairs:
    if not old.startswith("spare_") or not re.search(r"(FF|DFF)", new):
        continue
    text, count = re.subn(r"(\s)" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + "\\" + new + " " + m.group(2), text)
    if count != 1:
        sys.exit(f"equivalence: {old} found {count} times in the netlist")
    renamed += 1
open(sys.argv[2], "w").write(text)
print(f"equivalence: {renamed} spare flops take their registers' names")
PYTHON
    fi

    # Write the job
    local quoted
    quoted=$(printf "'%s', " "${libs[@]}")
    cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/rxbf.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$scan_hold}
hints: ['in/stages']
budget_wall_s: $EQUIV_BUDGET_S
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    say "job in $folder/job.yaml, clocks $clocks, golden_x $golden_x"
}

# Run the job in the real folder, since the checker refuses paths through symbolic links
check() {
    local folder
    folder=$(realpath "$1")
    [ -f "$folder/job.yaml" ] || { say "no job in $folder"; exit 1; }
    say "proof in $folder, budget $EQUIV_BUDGET_S s"
    set +e
    (cd "$folder" && "$EQUIV_TOOL" --config job.yaml) 2>&1 | tee "$folder/eqcheck.out"
    local status=${PIPESTATUS[0]}
    set -e
    return "$status"
}

[ $# -ge 1 ] || usage
command=$1
shift
case $command in
    prepare)
        [ $# -eq 3 ] || usage
        prepare "$@"
        ;;
    prove)
        [ $# -eq 1 ] || usage
        status=0
        check "$1" || status=$?
        if [ $status -eq 0 ]; then
            say "PASS, $EQUIV_CLAIM"
        else
            say "FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or not run), see $1/eqcheck.log"
        fi
        exit $status
        ;;
    expect-difference)
        [ $# -eq 1 ] || usage
        status=0
        check "$1" || status=$?
        if [ $status -eq 1 ]; then
            say "PASS, the difference was found"
            exit 0
        fi
        say "FAIL, exit $status where a difference (exit 1) was expected, see $1/eqcheck.log"
        exit 1
        ;;
    *)
        usage
        ;;
esac
