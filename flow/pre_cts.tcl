foreach script $::env(PRE_CTS_SCRIPTS) {
  source $script
}
