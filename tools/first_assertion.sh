#!/bin/sh
# The simulator's line for the first assertion that failed in a run's log,
# which names the assertion's scope; nothing where none failed.
grep -m1 'Scope:' "$1" 2>/dev/null || true
