#!/bin/sh
# usage: run.sh NAME TOP REFERENCE NETLIST STAGES FOLDER [PORT] (libraries in EQ_LIBS)
# PORT is an output that the reference lacks and that the netlist's copy drops
set -eu
name=$1
top=$2
reference=$3
netlist=$4
stages=$5
folder=$6
dropped_port=${7:-}

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$(realpath "$stages")" "$work/in/stages"

if [ -n "$dropped_port" ]; then
  python3 "$(dirname "$0")/drop_port.py" "$dropped_port" < "$netlist" > "$work/in/netlist.v"
else
  cp "$netlist" "$work/in/netlist.v"
fi

libs=""
for lib in $EQ_LIBS; do
  libs="$libs${libs:+, }'$(realpath "$lib")'"
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" "$(dirname "$0")/partition.yaml" > "$work/job.yaml"

cd "$work"
status=0
${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "eqcheck $name: exit $status"
exit $status
