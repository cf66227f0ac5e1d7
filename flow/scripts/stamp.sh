#!/bin/bash
# ============================================================================
# stamp.sh: rewrite a stage stamp when its inputs change
# ============================================================================

# Arguments: the stamp, a settings string, then the input files. An input
# written as FILE@SECTION,SECTION counts only those ruled sections of a
# settings file, with blanks in their titles written as underscores. The stamp keeps its date unless a checksum changed, so make
# reruns a stage on a change of content alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

sections() {
  awk -v wanted=",$2," '
    /^# -{20,} / { title = $0; sub(/^# -+ /, "", title); gsub(/ /, "_", title)
                   keep = index(wanted, "," title ",") > 0; next }
    keep' "$1"
}

mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
{
  printf '%s' "$settings" | sha256sum | sed 's/-$/settings/'
  for input in "$@"; do
    if [[ $input == *@* ]]; then
      file=${input%%@*}
      test -f "$file"
      sections "$file" "${input#*@}" | sha256sum | sed "s|-\$|$input|"
    else
      sha256sum "$input"
    fi
  done
} > "$next"

if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
