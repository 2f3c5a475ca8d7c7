#!/usr/bin/env bash
# synth_patch.sh TOP SOURCE NETLIST LIBERTY...: a small patch module on the given views alone
set -eu
top=$1
source=$2
netlist=$3
shift 3
views=()
for view in "$@"; do
  views+=(--lib "$view")
done
exec ${GATESYN:-gatesyn} --top "$top" "${views[@]}" --threads 1 --same-polarity -o "$netlist" "$source"
