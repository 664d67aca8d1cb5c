set block [ord::get_db_block]
set macro [$block findInst u_core.u_coef.u_mem]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    $iterm disconnect
  }
}
