#!/usr/bin/env bash
# Usage: flow/top/eco_route.sh LIST COMMAND...
# Runs an ECO route session (COMMAND, flow/top/eco_route.tcl), and runs it
# again from the ECO's database when the router stopped at a pin without an
# access point (DRT-1231). The session then adds the pin to LIST, and the
# next session takes the wires off that pin's net before it routes, so that
# the router analyses the pin's access with the other new nets. A session
# that routes on after such a stop starts from the half-routed state of the
# stopped one, and top-23's did not converge (1,134 markers left against
# top-18's 3). At most four sessions; any other failure ends the stage.
set -uo pipefail
list=$1
shift
rm -f "$list"
for attempt in 1 2 3 4; do
  if "$@"; then
    exit 0
  fi
  listed=$( [[ -f $list ]] && wc -l < "$list" || echo 0 )
  if [[ $listed -lt $attempt ]]; then
    echo "eco_route: session $attempt failed without a new pin lacking access" >&2
    exit 1
  fi
  echo "eco_route: session $attempt stopped at a pin without access; $listed pins listed in $list, routing again from the ECO's database"
done
echo "eco_route: four sessions stopped at pins without access" >&2
exit 1
