#!/bin/sh
# Usage: verif_result.sh FOLDER NAME STATUS TEXT...
# Writes PASS or FAIL with TEXT as one line to FOLDER/NAME.txt, prints it, and exits 1 on
# FAIL. STATUS is the check's exit code. A NAME that ends in -fault is a run on a bad input,
# which passes only when the check failed.
folder=$1
name=$2
status=$3
shift 3
text="$*"
case $name in
  *-fault) [ "$status" -ne 0 ] && verdict="PASS caught," || verdict="FAIL missed," ;;
  *) [ "$status" -eq 0 ] && verdict=PASS || verdict=FAIL ;;
esac
mkdir -p "$folder"
echo "$verdict $text" >"$folder/$name.txt"
echo "$name: $verdict $text"
case $verdict in PASS*) exit 0 ;; esac
exit 1
