# Cell and macro models for netlist runs

cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
model_arguments=()

# Take the project's macro and clock gate models first, and the kit's cells only where no project model exists
gate_models() {
  if [ ! -d "$cell_models" ]; then
    echo "no cell models at $cell_models (is FLOW_HOME set?)"
    return 1
  fi
  model_arguments=(models/*.sv)
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    if [ ! -f "$cell_models/$file" ]; then
      echo "missing cell model $cell_models/$file"
      return 1
    fi
    model_arguments+=(--library "$cell_models/$file")
  done
}

# Copy a netlist onto the regular threshold voltage, the only one the kit models
fold_netlist() {
  sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$1" > "$2"
}
