#!/usr/bin/env bash
set -uo pipefail

# log folder, tries, route script, then the flow's command
log_dir=$1
tries=$2
script=$3
shift 3
mkdir -p "$log_dir"
retry_log="$log_dir/eco_route_retry.txt"
rm -f "$retry_log"
start=$(date +%s)

# Each try is a session of its own on the placed ECO database. A try that
# stops with DRT-1231, or ends with violations beside released nets
# (ECO-RETRY lines), hands its lines to the next, which routes the nets that
# they name as well. When the tries run out, every signal net is routed
# along its global route.
for try in $(seq 1 "$tries"); do
  log="$log_dir/eco_route_try$try.log"
  echo "eco route: try $try"
  extra=()
  if [ -s "$retry_log" ]; then
    extra=(ECO_RETRY_LOG="$retry_log")
  fi
  if "$@" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="6_eco_route_try$try" "${extra[@]}" >"$log" 2>&1; then
    echo "eco route: try $try routed in $(( $(date +%s) - start )) s"
    exit 0
  fi
  if ! grep -q "DRT-1231\|^ECO-RETRY " "$log"; then
    tail -n 20 "$log"
    echo "eco route: try $try failed without naming a net"
    exit 1
  fi
  grep "DRT-1231\|^ECO-RETRY " "$log" | tee -a "$retry_log"
done

log="$log_dir/eco_route_all.log"
echo "eco route: every signal net"
if "$@" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_eco_route_all ECO_ROUTE_ALL=1 >"$log" 2>&1; then
  echo "eco route: every signal net routed in $(( $(date +%s) - start )) s"
  exit 0
fi
tail -n 20 "$log"
echo "eco route: the route of every signal net failed"
exit 1
