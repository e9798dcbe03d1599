# Leaves V5, which the change kept, out of the [frozen] layers list. make eco2-layers-test expects the mask check
# to fail with the line after 'expect:'.
# expect: FAIL mask V5 is unchanged but not named as kept
/^layers = /s/"V5", //
