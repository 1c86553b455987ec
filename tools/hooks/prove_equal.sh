#!/bin/sh
# Usage: prove_equal.sh NETLIST FILE_LIST FOLDER THREADS [REGISTER_MAP]
set -eu
netlist=$1
files=$2
mkdir -p "$3/in"
folder=$(realpath "$3")
threads=$4
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Liberty, unpacked once, since the checker reads plain files.
mkdir -p "$folder/in/lib"
libs=""
lib_flags=""
for lib in "$kit"/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* "$kit"/fakeram_256x64.lib; do
  plain="$folder/in/lib/$(basename "$lib" .gz)"
  [ -s "$plain" ] || gzip -cdf "$lib" > "$plain"
  libs="$libs${libs:+, }'in/lib/$(basename "$plain")'"
  lib_flags="$lib_flags --lib $plain"
done

# Reference from the RTL, without the scan outputs that only the netlist drives.
gatesyn ref --top kokyu_lin $lib_flags --remove-port scan_out --findings "$folder/in/findings.txt" \
  -o "$folder/in/reference.v" $(cat "$files") > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }
python3 tools/hooks/drop_scan_outputs.py "$netlist" "$folder/in/netlist.v"
if [ $# -ge 5 ]; then
  python3 tools/hooks/name_registers.py "$folder/in/netlist.v" "$folder/in/named.v" "$5" \
    "$(dirname "$files")/synth/kokyu_lin.v"
  mv "$folder/in/named.v" "$folder/in/netlist.v"
fi
rm -rf "$folder/in/stages"
cp -r "$(dirname "$files")/synth/stages" "$folder/in/stages"
sed -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$threads|" tools/eqcheck/place.yaml > "$folder/job.yaml"

cd "$folder"
rm -f report.json eqcheck.log
eqcheck --config job.yaml
