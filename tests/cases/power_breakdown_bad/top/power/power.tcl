set ::so::libs [list]
