# Bad input for check_port_buffers: the loads of the input buffer of ix_ctx_ready are moved
# onto the port's own net, as setup repair did to the same port of C0 in run 23
set block [ord::get_db_block]
set port_net [[$block findBTerm ix_ctx_ready] getNet]
set buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
    }
}
if {$buffer eq ""} {
    error "ix_ctx_ready drives no cell"
}
foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
    }
}
foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
