#!/bin/sh
# Runs one project check against the open items of tb/pending, the way the
# sign-off command reads its own rows:
#   listed.sh PENDING KEY OPEN_FILE -- COMMAND...
# - the check passes and KEY is not listed: pass;
# - the check fails and KEY is listed: OPEN, the row is printed and appended
#   to OPEN_FILE, exit 0;
# - the check fails and KEY is not listed: fail;
# - the check passes and KEY is listed: fail, since the row must be removed.
# A missing or unreadable list fails.
set -u
if [ $# -lt 5 ] || [ "$4" != "--" ]; then
	echo "listed.sh: usage: listed.sh PENDING KEY OPEN_FILE -- COMMAND..." >&2
	exit 2
fi
pending=$1 key=$2 open_file=$3
shift 4
if [ ! -r "$pending" ]; then
	echo "listed.sh: FAIL cannot read the list of open items $pending" >&2
	exit 1
fi
row=$(awk -v key="$key" '$1 == key' "$pending")
"$@"
status=$?
if [ $status -eq 0 ]; then
	if [ -n "$row" ]; then
		echo "listed.sh: FAIL $key passed but $pending still lists it; remove the row" >&2
		exit 1
	fi
	echo "listed.sh: PASS $key"
	exit 0
fi
if [ -n "$row" ]; then
	echo "listed.sh: OPEN $key failed and is listed in $pending:"
	echo "  $row"
	mkdir -p "$(dirname "$open_file")" && echo "$row" >> "$open_file" || exit 1
	exit 0
fi
echo "listed.sh: FAIL $key failed (exit $status) and is not listed in $pending" >&2
exit 1
