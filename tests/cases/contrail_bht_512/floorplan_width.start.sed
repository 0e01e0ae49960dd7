s/^\(ROW ROW_[0-9]* CoreSite [0-9]* [0-9]* [NFS]* DO \)[0-9]*/\13500/
