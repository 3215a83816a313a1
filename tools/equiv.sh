#!/bin/sh
# Equivalence of a layout netlist against its RTL

set -e

if [ $# -lt 10 ]; then
  echo "usage: equiv.sh WORK TOP NETLIST STAGES 'VT..' 'CLOCK..' 'INPUT=VALUE..' 'RESET=LEVEL..' 'OUTPUT..' RTL.." >&2
  exit 2
fi
work=$1
top=$2
netlist=$3
stages=$4
vt_flavours=$5
clocks=$6
held=$7
resets=$8
dropped=$9
shift 9

wall=${EQUIV_WALL:-3600}
reset_cycles=${EQUIV_RESET_CYCLES:-8}
threads=${THREADS:-4}
lib_dir=$PLATFORM_DIR/lib/NLDM

# Start from an empty work folder
# The checker refuses inputs in its own working folder and paths through a
# symbolic link, so each job runs in a resolved folder with its inputs one
# folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# Collect the slow-corner cells
libs=""
for vt in $vt_flavours; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)
    if [ -z "$found" ]; then
      echo "equiv: no $group $vt library in $lib_dir" >&2
      exit 2
    fi
    libs="$libs $found"
  done
done

# Write the reference without the dropped outputs
ref_options=""
for lib in $libs; do
  ref_options="$ref_options --lib $lib"
done
for port in $dropped; do
  ref_options="$ref_options --remove-port $port"
done
echo "equiv: writing the reference of $top"
"${SYNTH:-gatesyn}" ref --top "$top" $ref_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 2; }

# Let an x of the reference take any value where the RTL leaves one
# gatesyn lists such places (reads past an end, x constants, undriven nets) in
# its findings, and the netlist may hold any value there.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so its x may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case) |^warning .*gives x' "$work/in/ref.findings" | sed 's/^/equiv:   /'
fi

# Copy a netlist with the dropped outputs turned into plain wires
strip_outputs() {
  python3 - "$1" "$2" $dropped <<'EOF'
import re
import sys

source, target, *dropped = sys.argv[1:]
text = open(source).read()
for port in dropped:
    pattern = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    text, count = pattern.subn(r'\1wire\2' + port + ';', text)
    if count != 1:
        sys.exit(f'equiv: output {port} is declared {count} times in {source}')
    header = re.compile(r'(module\s+\w+\s*\()([^;]*?)(\)\s*;)', re.S)
    match = header.search(text)
    ports = [name.strip() for name in match.group(2).split(',')]
    if port not in ports:
        sys.exit(f'equiv: {port} is not in the port list of {source}')
    ports.remove(port)
    text = text[:match.start(2)] + ',\n    '.join(ports) + text[match.end(2):]
open(target, 'w').write(text)
EOF
}

quoted() {
  first=1
  for word in $1; do
    if [ $first = 0 ]; then
      printf ', '
    fi
    printf "'%s'" "$word"
    first=0
  done
}

mapped() {
  first=1
  for pair in $1; do
    if [ $first = 0 ]; then
      printf ', '
    fi
    printf '%s: %s' "${pair%%=*}" "${pair#*=}"
    first=0
  done
}

# Write one job and run it
# $1: folder, $2: golden, $3: candidate, $4: hints folder or empty
prove() {
  job=$1
  mkdir -p "$job/in"
  cp "$2" "$job/in/golden.v"
  cp "$3" "$job/in/candidate.v"
  if [ -n "$4" ] && [ -d "$4" ]; then
    cp -r "$4" "$job/in/hints"
  fi
  {
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    quoted "$libs"
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    # Data registers have no reset, so they may start in any state once the reset has passed.
    echo "unset_registers: chosen_after_reset"
    echo "coarse_cells: true"
    printf "clock: ["
    quoted "$clocks"
    echo "]"
    # With several clocks the glitch rule cannot hold, so crossings are left to the crossing check.
    echo "control_rule: off"
    printf "constants: {"
    mapped "$held"
    echo "}"
    # Registers pair up only from the reset state, so every reset is held for a few ticks of each clock.
    printf "reset: {"
    mapped "$resets"
    echo "}"
    echo "reset_cycles: $reset_cycles"
    if [ -d "$job/in/hints" ]; then
      echo "hints: ['in/hints']"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
  } > "$job/job.yaml"

  echo "equiv: checking $(basename "$3") against $(basename "$2") in $job"
  start=$(date +%s)
  set +e
  (cd "$job" && "${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1)
  status=$?
  set -e
  grep -h "Verdict" "$job/run.log" || tail -3 "$job/run.log"
  echo "equiv: exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# Prove the layout netlist against the RTL
# The synthesis stages guide the search where the layout kept the gates of
# synthesis.
strip_outputs "$netlist" "$work/in/layout.v"
prove "$work/rtl" "$work/in/ref.v" "$work/in/layout.v" "$stages"
echo "equiv: passed"
