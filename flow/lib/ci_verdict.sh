#!/bin/sh
# Judges the log of ci_checks.tcl: its own failures, SDC names that match
# nothing, findings of check_setup, and a run that did not finish.
set -eu
log=${1:?log of ci_checks.tcl}

awk '
  /^ci_checks: section / { section = $3; next }
  /^ci_checks: fail/ { print; bad++ }
  /^ci_checks: done/ { done = 1 }
  section == "sdc" && /\[(WARNING|ERROR) STA-[0-9]+\].*not found/ { print "ci_checks: fail: sdc: " $0; bad++ }
  section == "sdc" && /^Error/ { print "ci_checks: fail: sdc: " $0; bad++ }
  section == "setup" && NF { print "ci_checks: fail: check_setup: " $0; bad++ }
  END {
    if (!done) { print "ci_checks: fail: the checks did not finish"; bad++ }
    if (bad) { print "ci_checks: FAIL (" bad " findings)"; exit 1 }
    print "ci_checks: PASS"
  }
' "$log"
