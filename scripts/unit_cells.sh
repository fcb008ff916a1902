#!/usr/bin/env bash
# scripts/unit_cells.sh [-o folder]: cells by unit from a synthesis of the design's RTL (build/rtl, made by make rtl) that keeps every module
set -euo pipefail
project="$(cd "$(dirname "$0")/.." && pwd)"
out="$project/build/unit_cells"
if [ "${1:-}" = "-o" ] && [ -n "${2:-}" ]; then
  out="$(mkdir -p "$2" && cd "$2" && pwd)"
elif [ $# -ne 0 ]; then
  echo "usage: $0 [-o folder]" >&2
  exit 2
fi
flow_home="${FLOW_HOME:-/opt/orfs/flow}"

# synthesis settings of the flow
# SYNTH_MINIMUM_KEEP_SIZE is emptied, since the platform's 1000 would merge every module under 1000 gate
# equivalents into its parent.
mkdir -p "$out"
dont_use="$(make -s -C "$project" --eval 'print-%: ; @echo $($*)' print-SYNTH_DONT_USE)"
make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$project/flow/config.mk" WORK_HOME="$out" \
  FLOW_VARIANT=base NUM_CORES="${NUM_CORES:-2}" DONT_USE_CELLS="$dont_use" \
  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE= do-yosys-canonicalize do-yosys > "$out/synth.log" 2>&1
stat="$out/reports/asap7/zinnia_vrf/base/synth_stat.txt"

# every other module is counted with the nearest unit above it
awk -v units="zvrf_lane zvrf_round zvrf_engine zvrf_bank zvrf_tile zvrf_stall zvrf_map_regs zvrf_symbol_out \
  zvrf_gather zvrf_sample_in zvrf_issue zvrf_op_port zvrf_writeback zvrf_cfg zvrf_reset zinnia_vrf" '
  BEGIN {
    count = split(units, order, " ")
    for (i = 1; i <= count; i++) unit[order[i]] = 1
  }
  /^=== design hierarchy ===/ { hierarchy = 1; next }
  hierarchy && $3 == "cells" { reported = $1 }
  hierarchy && $3 ~ /^fakeram/ { reported -= $1 }
  hierarchy { next }
  /^=== / {
    split($2, name, "$")
    path = (name[1] == "zinnia_vrf") ? "zinnia_vrf" : name[2]
    type[path] = name[1]
    next
  }
  $3 ~ /^DFF/ { flops[path] += $1 }
  $3 ~ /_ASAP7_75t_/ { cells[path] += $1 }
  END {
    for (path in type) {
      owner = path
      while (!(owner in type) || !(type[owner] in unit)) {
        if (!sub(/\.[^.]*$/, "", owner)) {
          print "no unit above " path > "/dev/stderr"
          exit 1
        }
      }
      unit_cells[type[owner]] += cells[path]
      unit_flops[type[owner]] += flops[path]
      if (type[path] in unit) instances[type[path]]++
      total += cells[path]
    }
    printf "%-16s %9s %5s %7s\n", "module", "instances", "cells", "flops"
    for (i = 1; i <= count; i++) {
      module = order[i]
      printf "%-16s %9d %5d %7d\n", module, instances[module], unit_cells[module], unit_flops[module]
    }
    printf "%-16s %9s %5d, yosys %d\n", "total", "", total, reported
    exit total != reported
  }' "$stat"
