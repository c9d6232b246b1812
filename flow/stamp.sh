#!/bin/bash
# stamp.sh STAMPS ROOT FILE...
# Content stamps for the flow's committed inputs (see the flow Makefile).
# Each FILE under ROOT gets STAMPS/<path under ROOT>.md5 holding its checksum.
# The stamp is rewritten only when the checksum changes; a stamp made for the
# first time takes the file's own date. A missing input fails.
set -u
stamps=$1 root=$2
shift 2
status=0
for f in "$@"; do
  rel=${f#"$root"/}
  if [ ! -f "$f" ]; then echo "stamp.sh: missing input $f" >&2; status=1; continue; fi
  s=$stamps/$rel.md5
  mkdir -p "${s%/*}" || { status=1; continue; }
  sum=$(md5sum < "$f") || { status=1; continue; }
  if [ ! -e "$s" ]; then
    printf '%s\n' "$sum" > "$s.$$" && touch -r "$f" "$s.$$" && mv "$s.$$" "$s" || status=1
  elif [ "$(cat "$s")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$s.$$" && mv "$s.$$" "$s" || status=1
  fi
done
exit $status
