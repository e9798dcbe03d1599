#!/usr/bin/env bash
set -euo pipefail

# The netlist is simulated in four states from X, with the cell models' timing left out.
exec poppy sim -nospecify --threads 4 "$@"
