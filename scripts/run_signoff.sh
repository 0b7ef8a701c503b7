#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_signoff.sh    one sign-off run into its own folder
# ------------------------------------------------------------------
set -euo pipefail

level=$1
tag=$2
shift 2

out=build/signoff/${level}.${tag}
mkdir -p build/signoff
signoff run "signoff/${level}.toml" "$@" --out "$out" | tee "build/signoff/${level}.${tag}.log"
