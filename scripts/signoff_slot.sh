#!/usr/bin/env bash
# Run a whole sign-off in one of a few slots, so that no more than that many run at once
# make signoff runs three chains of levels side by side. Four whole sign-offs at once, each with eight jobs,
# ran the machine's 47 GB out of memory, and the kernel stopped a routing check of the base and its make.
# Usage: SIGNOFF_SLOTS=N SIGNOFF_SLOT_DIR=DIR scripts/signoff_slot.sh COMMAND...
# The command's own exit status is returned; 75 is kept for a busy slot, which no sign-off returns.
set -u

slots=${SIGNOFF_SLOTS:-2}
dir=${SIGNOFF_SLOT_DIR:-build/signoff_slots}
mkdir -p "$dir"
started=$(date +%s)
while true; do
    for slot in $(seq 1 "$slots"); do
        flock -n -E 75 "$dir/slot$slot" bash -c 'echo "signoff-slot: slot $1 after $2 s waiting"; shift 2; exec "$@"' \
            _ "$slot" "$(( $(date +%s) - started ))" "$@"
        status=$?
        if [ "$status" -ne 75 ]; then
            exit "$status"
        fi
    done
    sleep 10
done
