#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

make synth FLOW_CORES=4
openroad -no_init -no_splash -threads 4 -exit tests/cases/faults/netlist.tcl
