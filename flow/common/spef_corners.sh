#!/bin/sh
# Writes the slow, typical and fast copies of a nominal SPEF. The slow corner takes the
# maximum capacitance of the kit's rules and the fast corner the minimum, 12% either side of
# nominal, by the unit in the SPEF header.
set -e
nominal=$1
prefix=$2
for corner in slow:1.12 typ:1 fast:0.88; do
  name=${corner%%:*}
  scale=${corner#*:}
  sed -e "1,20s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$nominal" > "${prefix}_$name.spef"
  grep -q "^\*C_UNIT $scale PF$" "${prefix}_$name.spef"
done
