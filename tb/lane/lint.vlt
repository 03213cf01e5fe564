`verilator_config

// The SRAM model also declares the package of its stuck-bit fault, which the
// testbenches set
lint_off -rule DECLFILENAME -file "*sim/fakeram_256x128.sv"
