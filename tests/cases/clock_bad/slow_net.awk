# Raise every resistance of one net in a SPEF by a factor: awk -v net=NAME -v scale=N

$1 == "*NAME_MAP" {
    in_map = 1
}
in_map && $2 == net {
    index_name = $1
}
$1 == "*D_NET" {
    in_map = 0
    in_net = ($2 == index_name || $2 == net)
    found = found || in_net
    in_res = 0
}
$1 == "*END" {
    in_net = 0
    in_res = 0
}
in_net && $1 == "*RES" {
    in_res = 1
    print
    next
}
in_net && in_res && NF == 4 {
    $4 = $4 * scale
}
{
    print
}
END {
    if (!found) {
        print "net " net " is not in the SPEF" > "/dev/stderr"
        exit 1
    }
}
