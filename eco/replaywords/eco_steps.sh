#!/usr/bin/env bash
# Release 1.2 ECO steps, each saving its database in the build folder:
# edit (route.odb), round1 (eco_1.odb), round2 (eco.odb), area (area.odb),
# gates (gates.odb) and final (final.odb). A step runs again only when its
# key changes: the edit's key is the content of the inputs given on the
# command line and of its scripts, and each later step's key is the
# previous key with the content of its own scripts (the script that
# OpenROAD runs, then any that it calls, joined by '+'). Once a step runs,
# every later step runs too.
#
# usage: eco_steps.sh LABEL BUILD SCRIPTS [--keys] INPUT...
#   LABEL    prefix of the lines it prints, such as "replaywords base"
#   BUILD    the ECO's build folder, with logs/ and stamps/
#   SCRIPTS  the folder of the patched copies of the step scripts
#   --keys   print each step's key and run nothing
#   INPUT    files that the edit reads besides its scripts
# The environment carries what the scripts read (FLOW, ECO, BUILD, BASE,
# NETLIST, CHAINS, SDC, DESIGN_TOP, PYTHON).

set -u -o pipefail
label=$1
build=$2
scripts=$3
shift 3
keys_only=0
if [ "${1:-}" = "--keys" ]; then
  keys_only=1
  shift
fi
if [ $# -eq 0 ]; then
  echo "$label: FAIL no inputs given" >&2
  exit 2
fi

steps="edit:eco.tcl:0:route round1:round.tcl:1:eco_1 round2:round.tcl:2:eco area:area.tcl:0:area
  gates:gates.tcl+gate_patch.py:0:gates final:final.tcl:0:final"

# The edit's key: its inputs and scripts
key=$(sha256sum "$@" "$scripts/eco.tcl" "$scripts/cone_patch.py" "$scripts/place.tcl" | cut -d' ' -f1 | sha256sum | cut -d' ' -f1) || {
  echo "$label: FAIL an input of the edit cannot be read" >&2
  exit 2
}

[ $keys_only -eq 1 ] || mkdir -p "$build/stamps" "$build/logs"
rerun=0
for step in $steps; do
  IFS=: read -r name script round output <<< "$step"
  if [ "$name" != edit ]; then
    script_sum=$(for file in ${script//+/ }; do sha256sum "$scripts/$file" | cut -d' ' -f1 || exit 1; done | paste -sd' ') || {
      echo "$label: FAIL a script of $script cannot be read" >&2
      exit 2
    }
    key=$(printf '%s\n%s\n%s\n%s\n' "$key" "$name" "$round" "$script_sum" | sha256sum | cut -d' ' -f1)
  fi
  if [ $keys_only -eq 1 ]; then
    echo "$name $key"
    continue
  fi
  stamp=$build/stamps/step_$name.key
  if [ $rerun -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] && [ -f "$build/$output.odb" ]; then
    echo "$label: $name kept, its key is unchanged"
    continue
  fi
  rerun=1
  rm -f "$stamp"
  ECO_ROUND=$round openroad -exit -no_splash "$scripts/${script%%+*}" > "$build/logs/$name.log" 2>&1
  status=$?
  grep '^FLOW\|^cone_patch: [0-9]' "$build/logs/$name.log" | sed "s/^FLOW/$label $name:/"
  echo "$label: $name exit $status"
  if [ $status -ne 0 ]; then
    exit $status
  fi
  echo "$key" > "$stamp"
done
