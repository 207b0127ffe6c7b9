#!/usr/bin/env bash
# Runs a command once one of the heavy-step slots in a folder is free, and holds the slot until
# the command ends. Sign-off, detailed routing and the XOR take these slots in make signoff, so
# that at most HEAVY_SLOTS of them run at once across the chains.
#
#   scripts/heavy_turn.sh FOLDER COMMAND [ARGUMENTS...]
set -u

folder=$1
shift
slots=${HEAVY_SLOTS:-2}
# A command that itself exits with this status would be taken for a busy slot and run again.
busy=75
mkdir -p "$folder"

while true; do
    for ((slot = 0; slot < slots; slot++)); do
        flock -n -E $busy "$folder/heavy.$slot.lock" "$@"
        status=$?
        if [ $status -ne $busy ]; then
            exit $status
        fi
    done
    sleep 15
done
