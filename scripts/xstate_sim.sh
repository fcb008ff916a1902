#!/usr/bin/env bash
# usage: scripts/xstate_sim.sh [-o WORK_DIR] [VERILOG... | DATABASE.odb]
# Without files the design's RTL in build/rtl/ (the frozen RTL with the ECO's patches, made by make) is simulated. A netlist is given as its Verilog file or its database.
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/checks/xstate_sim
while getopts "o:" option; do
  case $option in
    o) work=$OPTARG ;;
    *) echo "usage: $0 [-o WORK_DIR] [VERILOG... | DATABASE.odb]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "xstate_sim: FAIL $*"
  exit 1
}

if [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=("$project"/build/rtl/*.sv)
fi
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/cells.v "$work"/xstate.vvp "$work"/compile.log "$work"/sim.log

# netlist of a database
if [ ${#sources[@]} -eq 1 ] && [ "${sources[0]##*.}" = odb ]; then
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "${sources[0]}" "$work"/netlist.v > "$work"/write_netlist.tcl
  timeout 600 openroad -no_init -exit -threads 4 "$work"/write_netlist.tcl > "$work"/write_netlist.log 2>&1 \
    && [ -s "$work"/netlist.v ] || fail "no netlist from ${sources[0]}, see $work/write_netlist.log"
  sources=("$work"/netlist.v)
fi

# cell models and compile
tclsh "$project"/scripts/cell_models.tcl "$work"/cells.v "${sources[@]}" > "$work"/cells.log 2>&1 \
  || fail "no cell models, see $work/cells.log"
iverilog -g2012 -o "$work"/xstate.vvp -s xstate_sim_tb \
  "$project"/scripts/xstate_sim_tb.sv "$project"/scripts/idle_dut.sv "$project"/scripts/xstate_sim_sram.v "$work"/cells.v "${sources[@]}" \
  > "$work"/compile.log 2>&1 || fail "compile error, see $work/compile.log"

# simulate
timeout 900 vvp -n "$work"/xstate.vvp > "$work"/sim.log 2>&1
status=$?
grep '^xstate: ' "$work"/sim.log
[ $status -eq 124 ] && fail "time-out after 900 s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $work/sim.log"

summary=$(grep -E '^xstate: [0-9]+ cycles checked' "$work"/sim.log)
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
read -r cycles unknown_cycles <<< "$(sed -E 's/^xstate: ([0-9]+) cycles checked, ([0-9]+) with .*/\1 \2/' <<< "$summary")"
[ "$cycles" -gt 0 ] 2> /dev/null || fail "no cycle was checked"
[ "$unknown_cycles" -eq 0 ] 2> /dev/null || fail "$unknown_cycles cycles with an unknown control output"
echo "xstate_sim: PASS $cycles cycles, no unknown control output"
