#!/usr/bin/env bash
# Runs a command once one of the slots of a kind in a folder is free, and holds the slot until the
# command ends. In make signoff, sign-off, detailed routing and the XOR take the heavy slots, and each
# sign-off takes a sign-off slot first, so that at most HEAVY_SLOTS heavy steps and SIGNOFF_SLOTS
# sign-offs run at once across the chains.
#
#   scripts/heavy_turn.sh [--kind NAME --slots N] FOLDER COMMAND [ARGUMENTS...]
set -u

kind=heavy
slots=${HEAVY_SLOTS:-2}
if [ "${1:-}" = "--kind" ]; then
    kind=$2
    slots=$4
    shift 4
fi
folder=$1
shift
# A command that itself exits with this status would be taken for a busy slot and run again.
busy=75
mkdir -p "$folder"

while true; do
    for ((slot = 0; slot < slots; slot++)); do
        flock -n -E $busy "$folder/$kind.$slot.lock" "$@"
        status=$?
        if [ $status -ne $busy ]; then
            exit $status
        fi
    done
    sleep 15
done
