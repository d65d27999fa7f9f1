#!/bin/sh
# stamp.sh STAMP INPUT... rewrites STAMP only when the digest of its inputs changes.
# An input with '=' in it is a setting and is hashed as text, an empty one
# (a level without settings for the stage) is skipped, and any other must be a file.
set -e
stamp=$1
shift

# A stage named in FREEZE_STAGES keeps its stamp, so that later stages can be
# worked on without redoing it after an edit that does not concern it.
stage=$(basename "$stamp" .stamp)
case " $FREEZE_STAGES " in
  *" $stage "*) [ -f "$stamp" ] && exit 0 ;;
esac

for input in "$@"; do
  case $input in
    '' | *=*) ;;
    *) [ -f "$input" ] || { echo "stamp.sh: missing input $input" >&2; exit 1; } ;;
  esac
done

digest=$(for input in "$@"; do
  case $input in
    '') ;;
    *=*) printf '%s\n' "$input" ;;
    *) printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -c1-64)" ;;
  esac
done | sha256sum | cut -c1-64)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
