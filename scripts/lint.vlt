`verilator_config
// Lint the project RTL only, not the kit cell models
lint_off -file "*/asap7sc7p5t_SEQ_*"
