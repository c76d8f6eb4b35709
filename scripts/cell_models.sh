# cell_models OUT NETLIST...
# Writes the kit's cell models into OUT and prints their paths, one a line.
cell_models() {
  local out=$1
  shift
  local kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
  local models="$kit/verilog/stdcell"
  [ -d "$models" ] || { echo "no cell models in $models" >&2; return 1; }
  mkdir -p "$out" || return 1

  # THRESHOLD FLAVOURS
  # The kit ships its cell models for one threshold flavour only. The others
  # differ only in their names here, so copies are renamed for them.
  local model flavor copy
  for model in "$models"/asap7sc7p5t_*_RVT_*.v; do
    for flavor in R L SL; do
      copy="$out/$(basename "${model%.v}")_$flavor.v"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$copy" || return 1
      echo "$copy"
    done
  done

  # PHYSICAL-ONLY CELLS
  # Tap, filler, decap and antenna cells have no model. Each one that the
  # netlists place gets an empty module with its signal pins as inputs.
  local used="$out/used_cells.txt"
  local physical="$out/physical_cells.v"
  [ $# -gt 0 ] || { : > "$physical"; echo "$physical"; return 0; }
  awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ { print $1 }' "$@" | sort -u > "$used" || return 1
  awk -v used="$used" '
    BEGIN {
      while ((getline name < used) > 0) {
        wanted[name] = 1
      }
    }
    $1 == "MACRO" { macro = $2; class = ""; count = 0; pin = ""; next }
    $1 == "CLASS" && macro != "" { class = $2 " " $3 }
    $1 == "PIN" && macro != "" { pin = $2; names[++count] = pin; supply[pin] = 0 }
    $1 == "USE" && pin != "" && $2 ~ /^(POWER|GROUND)/ { supply[pin] = 1 }
    $1 == "END" && $2 == macro {
      if (macro in wanted && class ~ /^(CORE SPACER|CORE WELLTAP|CORE ANTENNACELL|ENDCAP)/ && !(macro in done)) {
        done[macro] = 1
        pins = ""
        for (i = 1; i <= count; i++) {
          if (!supply[names[i]]) {
            pins = pins (pins == "" ? "" : ", ") names[i]
          }
        }
        if (pins == "") {
          printf "module %s;\nendmodule\n", macro
        } else {
          printf "module %s (%s);\n  input %s;\nendmodule\n", macro, pins, pins
        }
      }
      macro = ""
    }
  ' "$kit"/lef/asap7sc7p5t_28_*_1x_*.lef > "$physical" || return 1
  echo "$physical"
}
