#!/usr/bin/env bash
set -uo pipefail

# The side jobs must be done before the top's detailed route starts, whose
# 36 GB peak leaves too little memory for them.
make_cmd=${MAKE:-make}
schedule=build/release_1.1/schedule.txt
mkdir -p build/release_1.1 build/scripts
: > "$schedule"
run_start=$(date +%s)

tile_flow="NUM_CORES=${NUM_CORES:-8} FLOW_CPUS=${FLOW_CPUS:-0-7}"
top_flow="SRQ_TOP_THREADS=${SRQ_TOP_THREADS:-12} SRQ_TOP_CPUS=${SRQ_TOP_CPUS:-0-11}"
# The side's settings name only the side's own steps, so that none of the
# base's stage keys, which hold its thread counts, changes under them.
side="RELEASE_CPUS=${SIDE_CPUS:-12-14} RELEASE_THREADS=${SIDE_THREADS:-3} TILE_ECO_CPUS=${SIDE_CPUS:-12-14}
  TILE_ECO_THREADS=${SIDE_THREADS:-3} CHECK_CPUS=${SIDE_CPUS:-12-14}"

# one make step, timed, with the peak memory of its largest process
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "release run: $name"
  /usr/bin/time -f "%M" -o "build/release_1.1/$name.rss" $make_cmd --no-print-directory "$@" \
    > "build/release_1.1/$name.log" 2>&1
  local status=$?
  local peak
  peak=$(tail -n 1 "build/release_1.1/$name.rss" 2>/dev/null || echo 0)
  printf "%-28s %6d s  peak %6.1f GB  exit %d\n" "$name" $(( $(date +%s) - start )) \
    "$(echo "$peak / 1048576" | bc -l)" "$status" | tee -a "$schedule"
  if [ "$status" -ne 0 ]; then
    tail -n 30 "build/release_1.1/$name.log"
  fi
  return "$status"
}

# 1.0 base of the tile
# shellcheck disable=SC2086
step tile_base $tile_flow tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views || exit 1

# side: 1.1 sources and synthesis, the tile's ECO, views and sign-off
(
  # shellcheck disable=SC2086
  step release_synth $tile_flow $side release-sources release-tile-synth release-top-synth &&
  step tile_eco $tile_flow $side tile-eco tile-eco-views &&
  step tile_signoff $tile_flow $side signoff-tile
  echo $? > build/release_1.1/side.status
) &
side_pid=$!

# 1.0 base of the top up to global route
# shellcheck disable=SC2086
step top_base_place $tile_flow $top_flow srq_top-synth srq_top-floorplan srq_top-place srq_top-cts srq_top-grt
base_status=$?
wait "$side_pid"
side_status=$(cat build/release_1.1/side.status 2>/dev/null || echo 1)
if [ "$base_status" -ne 0 ] || [ "$side_status" -ne 0 ]; then
  echo "release run: stopped before the top's route (base $base_status, side $side_status)"
  exit 1
fi

# 1.0 base of the top from its route, then the top's 1.1 ECO and views
# shellcheck disable=SC2086
step top_base_route $tile_flow $top_flow srq_top-route srq_top-final srq_top-eco || exit 1
# shellcheck disable=SC2086
step top_eco $tile_flow $top_flow srq_top-release-eco srq_top-release-views || exit 1
# shellcheck disable=SC2086
step handoff $tile_flow $top_flow handoff || exit 1

# checks, three at a time; the tile's sign-off ran on the side
# shellcheck disable=SC2086
step checks $tile_flow $top_flow -k -j"${SIGNOFF_JOBS:-3}" $RELEASE_CHECKS
checks_status=$?
echo "release run: $(( ($(date +%s) - run_start) / 60 )) min in all" | tee -a "$schedule"
exit "$checks_status"
