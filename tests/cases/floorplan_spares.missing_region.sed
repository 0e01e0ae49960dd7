/^COMPONENTS /,/^END COMPONENTS/{
/^    - spare_c5_r3_/d
}
