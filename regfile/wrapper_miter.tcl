# Result bank wrapper against the released one

set start [clock milliseconds]
set wrapper $::env(WRAPPER)
set work $::env(PROOF_DIR)
set pairs 8256
if {![file readable $wrapper]} {
    puts "FAIL wrapper proof: cannot read $wrapper"
    exit 1
}
file mkdir $work

# Read the released wrapper on the single-port model
puts "wrapper proof: released rtl/mxu_sram_1rw_128x64.sv on the fakeram7_128x64 model"
yosys read_slang --top mxu_sram_1rw_128x64 rtl/mxu_sram_1rw_128x64.sv tb/macros/fakeram7_128x64.sv
yosys hierarchy -top mxu_sram_1rw_128x64
yosys flatten
yosys rename mxu_sram_1rw_128x64 released
yosys design -stash released

# Read the new wrapper on the register-file model
puts "wrapper proof: new $wrapper on the fakeregfile_128x64 model"
yosys read_slang --top mxu_sram_1rw_128x64 $wrapper tb/macros/fakeregfile_128x64.sv
yosys hierarchy -top mxu_sram_1rw_128x64
yosys flatten
yosys rename mxu_sram_1rw_128x64 regfile
yosys design -stash regfile

# Join both under their own names
yosys design -copy-from released -as released released
yosys design -copy-from regfile -as regfile regfile

# Fold the write mask, then map the memories to words
# The mask is folded first, so that no memory word of the register file reads its own row through a
# 128-way multiplexer.
yosys proc
yosys opt
yosys memory_map
yosys opt_clean

# Split enable flops into flop and multiplexer
# The hold path of a register then reads the paired net, which the cone-by-cone proof below needs.
yosys dffunmap

# Pair inputs, memory words and read data by name
# equiv_status passes on a miter without pairs, so the count is checked: 128 words of 64 bits and the 64 bits
# of the read data register.
yosys equiv_make released regfile equiv
yosys hierarchy -top equiv
yosys select -assert-count $pairs t:\$equiv
puts "wrapper proof: $pairs pairs of memory and read data bits"

# Prove every pair from equal pairs one clock earlier
# equiv_simple takes one cone at a time, in seconds. equiv_induct proves the same over the whole miter, but
# took five minutes, and more than ten on a wrapper that fails.
yosys equiv_simple
yosys tee -q -o $work/equiv_status.txt equiv_status

# Judge the status
set status [open $work/equiv_status.txt]
set report [read $status]
close $status
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $report -> proven unproven]} {
    puts "FAIL wrapper proof: no status line in $work/equiv_status.txt"
    exit 1
}
set names {}
foreach {line name} [regexp -all -inline -line {^\s*Unproven \$equiv \S+ \\(\S+?)_gold} $report] {
    if {$name ni $names} {
        lappend names $name
    }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$unproven != 0 || $proven != $pairs} {
    puts "FAIL wrapper proof: $unproven of $pairs pairs unproven ([join [lrange $names 0 3] {, }]), $seconds s"
    exit 1
}
puts "PASS wrapper proof: all $pairs pairs proven by induction from equal memories, $seconds s"
