#!/bin/sh
# Fails if the withdrawn fakeram_256x128 appears in any netlist, DEF or
# database given, or if a file can't be read.
# Usage: checks/withdrawn_macro.sh FILE...

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "withdrawn_macro: no file given" >&2
  exit 2
fi

status=0
for file in "$@"; do
  if [ ! -r "$file" ] || [ ! -s "$file" ]; then
    echo "withdrawn_macro: FAIL $file is missing or empty" >&2
    status=1
    continue
  fi
  case "$file" in
    *.gz) reader="gzip -dc" ;;
    *) reader="cat" ;;
  esac
  # Databases are binary, so search them as text too (-a).
  count=$($reader "$file" | grep -a -c "$withdrawn")
  if [ $? -gt 1 ]; then
    echo "withdrawn_macro: FAIL can't search $file" >&2
    status=1
  elif [ "$count" -gt 0 ]; then
    echo "withdrawn_macro: FAIL $file names $withdrawn on $count lines" >&2
    status=1
  else
    echo "withdrawn_macro: pass $file"
  fi
done
exit $status
