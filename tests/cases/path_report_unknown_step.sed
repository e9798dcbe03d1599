0,/library setup time/ s/library setup time/library setup margin/
