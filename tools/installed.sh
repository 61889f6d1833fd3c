#!/bin/bash
# The EDA tools come with the machine, and no registry serves them.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad sta klayout verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool is not installed"
        status=1
    fi
done
exit $status
