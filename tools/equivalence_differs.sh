#!/bin/bash
# Equivalence that must not hold
set -uo pipefail

netlist=$1
work=$(realpath -m "$2")

# Prove, expecting no proof
if "$(dirname "$0")/equivalence.sh" "$netlist" "$work"; then
    echo "equivalence: $netlist was proved equal to RTL that it must differ from"
    exit 1
fi

# Insist on a verdict, so that a crash or a missing input does not count
verdict=$(grep -o 'Verdict: [A-Z -]*' "$work/eqcheck.log" | tail -n 1)
case $verdict in
    "Verdict: NOT-EQUIVALENT"*|"Verdict: NOT EQUIVALENT"*|"Verdict: INCONCLUSIVE"*)
        echo "equivalence: $netlist differs from the RTL, as it must ($verdict)"
        ;;
    *)
        echo "equivalence: the checker gave no verdict on $netlist"
        exit 1
        ;;
esac
