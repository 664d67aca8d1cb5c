`verilator_config
// the kit's cell and macro models are linted by their makers
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
