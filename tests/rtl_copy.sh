# Shell functions for the checks that simulate a copy of the RTL; source it

# Apply a test fault to a copy of the RTL: RTL_DIR, PATCH
apply_fault() {
    echo "applying $2 to $1"
    patch -s -d "$1" -p1 < "$2"
}

# Write a file list, the package first, then the rest of RTL_DIR, then the
# further files: RTL_DIR, LIST, FILE...
write_sources() {
    local rtl=$1
    local list=$2
    shift 2
    {
        echo "$rtl/conv_pkg.sv"
        for file in "$rtl"/*.sv; do
            [ "$file" = "$rtl/conv_pkg.sv" ] || echo "$file"
        done
        for file in "$@"; do
            echo "$file"
        done
    } > "$list"
}
