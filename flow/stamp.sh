#!/bin/sh
# stamp.sh STAMP FILE...: writes STAMP with the settings in STAMP_SETTINGS and
# the checksum and name of each FILE, and leaves STAMP as it was (date too)
# when nothing changed, so that a target behind it is remade on the content of
# its inputs, not their dates. Settings hold paths relative to the repository
# root or the build folder, so that a checkout can move.
#
# Make runs it under -n as well (the recipes carry '+'), so that a dry run
# shows what a build would redo; there an input that is not built yet is
# written as missing, which a real build then replaces.
set -e
stamp=$1
shift
new=$stamp.new
dry=
first=${MAKEFLAGS%% *}
case $first in
  -*|'') ;;
  *n*) dry=1 ;;
esac
mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "$STAMP_SETTINGS"
  for file in "$@"; do
    if [ -f "$file" ]; then
      printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$(basename "$file")"
    elif [ -n "$dry" ]; then
      printf 'missing  %s\n' "$(basename "$file")"
    else
      echo "stamp.sh: missing $file" >&2
      exit 1
    fi
  done
} > "$new"
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
