#!/bin/bash
# make signoff: every stage of 1.0.1 and the 1.1, 1.2 and 1.3 ECOs from a
# clean checkout, the four sign-offs and their own checks.
#
# The flow's stages run one after another even under make -j (.NOTPARALLEL
# in flow/flow.mk), so the parts that run side by side are separate make
# processes here. A detailed route takes about 21 GB and a sign-off about as
# much, so no ECO build runs beside a sign-off: in run U the 1.3 ECO's route
# beside the 1.2 sign-off was killed for memory. Each finished release's
# hand-off runs beside the next ECO build, the sign-offs follow one after
# another once the last ECO is built, and the 1.3 hand-off runs beside the
# first of them. Each sibling starts only when what it reads is built, so no
# two make processes build the same file. Every step runs even when an
# earlier one fails; the exit status is 1 if a step or a release failed.
# Usage, from the project's root: MAKE=make SIGNOFF_STATUS=DIR bash
# scripts/make_signoff.sh (the Makefile's signoff target sets both).
set -u
make=${MAKE:-make}
status_dir=${SIGNOFF_STATUS:-build/signoff/status}
mkdir -p "$status_dir" && rm -f "$status_dir"/*
begin=$SECONDS

# one make step: its time, and a marker in the status folder if it failed
run() {
  local name=$1
  local start=$SECONDS
  if $make "$name"; then
    echo "make signoff: $name took $((SECONDS - start)) s"
  else
    echo "make signoff: $name FAILED after $((SECONDS - start)) s"
    echo failed > "$status_dir/step.$name"
  fi
}

run final
run handoff-1.0 & lane=$!
run eco-final
wait $lane
run handoff-1.1 & lane=$!
run gate-final
wait $lane
run handoff-1.2 & lane=$!
run bist-final
wait $lane
run handoff & lane=$!
run signoff-1.0
run signoff-1.1
run signoff-1.2
run signoff-1.3
wait $lane

status=0
for release in 1.0 1.1 1.2 1.3; do
  result=$(cat "$status_dir/$release" 2>/dev/null || echo "not run")
  echo "signoff: release $release $result"
  [ "$result" = passed ] || status=1
done
for marker in "$status_dir"/step.*; do
  [ -e "$marker" ] || continue
  echo "signoff: step ${marker##*/step.} failed"
  status=1
done
echo "make signoff took $((SECONDS - begin)) s"
exit $status
