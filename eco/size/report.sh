#!/bin/sh
# Set-choice size summary

size_dir=$1
shift

# Print the cell count of one module of a stat report
cells() {
  awk -v module="$2" '
    /^=== / { current = $2 }
    current == module && / cells$/ { print $1; exit }
  ' "$1/stat.txt"
}

flops() {
  awk -v module="$2" '
    /^=== / { current = $2 }
    current == module && /DFF/ { count += $1 }
    END { print count + 0 }
  ' "$1/stat.txt"
}

# Print a count that Yosys selected
selected() {
  awk '/ objects\.$/ { print $1; exit }' "$1"
}

# Print the ECO logic of one mapping apart, less the inverters that the flops provide
added() {
  echo $(($(cells "$1" crm_set_choice_eco) - $(selected "$1/register_inverters.txt")))
}

base=$(cells "$size_dir/base" crm_set_choice_size)
patched=$(cells "$size_dir/eco" crm_set_choice_size)
apart=$(added "$size_dir/eco_apart")
kit=$(selected "$size_dir/eco_apart/kit_cells.txt")
eco_flops=$(flops "$size_dir/eco_apart" crm_set_choice_eco)
inverters=$(selected "$size_dir/eco_apart/register_inverters.txt")
rest=$(cells "$size_dir/eco_apart" crm_set_choice_size)

echo "eco-size: crm_set_choice at 6 sets, mapped to ASAP7 SS by the flow's ABC area script"
echo "eco-size: base module                $base cells"
echo "eco-size: patched module             $patched cells, $((patched - base)) more than the base"
echo "eco-size: ECO logic mapped apart     $apart cells a lane, $((3 * apart)) for three lanes"
echo "eco-size:   kit cells in the RTL     $kit"
echo "eco-size:   mapped by ABC            $((apart - kit - eco_flops))"
echo "eco-size:   flops                    $eco_flops"
echo "eco-size:   not counted              $inverters inverters on register outputs, which QN gives"
echo "eco-size: rest of the patched module $rest cells"
for variant in "$@"; do
  printf 'eco-size: variant %-18s %s cells a lane, mapped apart\n' "$variant" "$(added "$size_dir/$variant")"
done
timing=$(grep '^timing: ' "$size_dir/timing.txt") || {
  echo "eco-size: FAILED, no S6 timing in $size_dir/timing.txt"
  exit 1
}
echo "eco-size: ${timing#timing: }"
