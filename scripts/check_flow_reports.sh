#!/bin/bash
# Fails unless every report of the flow checks exists and lists nothing
set -u
reports=$1
status=0
for report in unmatched_func unmatched_shift check_setup_func check_setup_shift macros placement supplies; do
    file=$reports/$report.rpt
    if [ ! -f "$file" ]; then
        echo "FAIL $report: no report"
        status=1
    elif grep -q '[^[:space:]]' "$file"; then
        echo "FAIL $report: $(grep -c '[^[:space:]]' "$file") lines"
        head -5 "$file"
        status=1
    else
        echo "pass $report"
    fi
done
exit $status
