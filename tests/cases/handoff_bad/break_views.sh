#!/bin/sh
set -e
good=$1
bad=$2
mkdir -p "$bad/dsp_cluster" "$bad/jinghu_dsp"

# CLUSTER: SS CUT IN HALF, THE ABSTRACT WITHOUT cfg_ack
cp "$good"/dsp_cluster/dsp_cluster_TT.lib "$good"/dsp_cluster/dsp_cluster_FF.lib "$bad/dsp_cluster/"
lines=$(wc -l < "$good/dsp_cluster/dsp_cluster_SS.lib")
head -n $((lines / 2)) "$good/dsp_cluster/dsp_cluster_SS.lib" > "$bad/dsp_cluster/dsp_cluster_SS.lib"
awk '/^  PIN cfg_ack$/ {skip = 1} !skip {print} /^  END cfg_ack$/ {skip = 0}' \
  "$good/dsp_cluster/dsp_cluster.lef" > "$bad/dsp_cluster/dsp_cluster.lef"

# TOP: TT FROM FF
cp "$good/jinghu_dsp/jinghu_dsp.lef" "$good/jinghu_dsp/jinghu_dsp_SS.lib" "$good/jinghu_dsp/jinghu_dsp_FF.lib" \
  "$bad/jinghu_dsp/"
sed 's/^library (jinghu_dsp_FF)/library (jinghu_dsp_TT)/' "$good/jinghu_dsp/jinghu_dsp_FF.lib" \
  > "$bad/jinghu_dsp/jinghu_dsp_TT.lib"
