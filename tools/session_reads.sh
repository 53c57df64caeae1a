#!/bin/sh
# Files read by a router session

set -eu

if [ $# -ne 1 ]; then
  echo "usage: tools/session_reads.sh LOG" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "session reads: missing $1" >&2
  exit 1
fi

# laypnr logs every file that it reads as 'read PATH generated-by: ...'
found=$(sed -n 's/^read \([^ ]*\) generated-by: .*$/\1/p' "$1")
if [ -z "$found" ]; then
  echo "session reads: $1 names no file read" >&2
  exit 1
fi
echo "$found"
