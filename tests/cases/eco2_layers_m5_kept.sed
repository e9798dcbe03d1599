# Names M5, which the change rewired, as kept in the [frozen] layers list. make eco2-layers-test expects the mask
# check to fail with the line after 'expect:'.
# expect: FAIL mask M5 is named as kept but changed
/^layers = /s/"V5", /"V5", "M5", /
