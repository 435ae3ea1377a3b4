#!/bin/sh
# Copy of the ingress with top mutant 26: bit 0 of pass_slot held at 1 in the compare with slot 3
set -eu

source=${1:-rtl/wga_top_ingress.sv}
target=${2:-build/formal/wga_top_ingress_mutant.sv}
compare="      current_slot\[slot\] = pass_slot == SLOT_BITS'(slot);"

# Both edits must match exactly once, so a change to the RTL stops the check here
[ "$(grep -c "^$compare\$" "$source")" -eq 1 ] || { echo "slot compare not found in $source" >&2; exit 1; }
[ "$(grep -c '^module wga_top_ingress$' "$source")" -eq 1 ] || { echo "module line not found in $source" >&2; exit 1; }

mkdir -p "$(dirname "$target")"
sed -e 's/^module wga_top_ingress$/module wga_top_ingress_mutant/' \
    -e "s/^$compare\$/      current_slot[slot] = ((slot == 3) ? {pass_slot[1], 1'b1} : pass_slot) == SLOT_BITS'(slot);/" \
    "$source" > "$target"

# Exactly two lines may differ from the RTL
changed=$(diff "$source" "$target" | grep -c '^>' || true)
[ "$changed" -eq 2 ] || { echo "expected 2 changed lines in $target, found $changed" >&2; exit 1; }
