define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}
