s/ ( u_softbit_passthrough\.south_stage\\\[5\\\]\$_DFF_P_ SCD )//
