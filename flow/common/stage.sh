#!/usr/bin/env bash
# ------------------------------------------------------------------
# stage.sh    rerun a flow stage when its inputs' content changes
# ------------------------------------------------------------------
set -euo pipefail

stamp=$1
shift
inputs=()
sections=()
outputs=()
while (($#)); do
  case $1 in
    --in)      inputs+=("$2"); shift 2 ;;
    --section) sections+=("$2"); shift 2 ;;
    --out)     outputs+=("$2"); shift 2 ;;
    --)        shift; break ;;
    *)         echo "stage.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
if (($# == 0)); then
  echo "stage.sh: no command for $stamp" >&2
  exit 2
fi

# ---- settings section --------------------------------------------
# Prints the lines before the first ruled title and those of the
# named section, so a stage hashes only the settings it reads.
section() {
  awk -v name="$2" '
    /^# =+$/      { ruled = !ruled; if (ruled) title = ""; next }
    ruled         { title = substr($0, 3); next }
    title == ""   { print; next }
    title == name { print }
  ' "$1"
}

# ---- digest ------------------------------------------------------
digest() {
  local file name text
  for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
      echo "stage.sh: input $file is missing" >&2
      return 1
    fi
    sha256sum "$file"
  done
  for entry in "${sections[@]}"; do
    file=${entry%%:*}
    name=${entry#*:}
    text=$(section "$file" "$name")
    if ! grep -q "^export " <<<"$text"; then
      echo "stage.sh: $file has no settings under '$name'" >&2
      return 1
    fi
    printf '%s\n' "$text" | sha256sum | sed "s|-\$|$entry|"
  done
  printf '%s\n' "$*" | sha256sum | sed 's|-$|command|'
}

hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

fresh=1
[[ -f $stamp && $(cat "$stamp") == "$hash" ]] || fresh=0
for file in "${outputs[@]}"; do
  [[ -f $file ]] || fresh=0
done
if ((fresh)); then
  echo "$(basename "$stamp"): inputs unchanged, kept"
  exit 0
fi

# ---- run ---------------------------------------------------------
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
for file in "${outputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage.sh: $(basename "$stamp") left no $file" >&2
    exit 1
  fi
done
echo "$hash" >"$stamp"
