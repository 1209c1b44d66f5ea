set ::so::volts "0.7"
