# Options that name the products of one top, for the check scripts
# The script sets root, name, usage and reads (the options whose files it reads), defines
# fail, and sources this file with its arguments. Arguments that are not options are left
# in arguments.

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}

shown() {
    echo "${1#$root/}"
}

top_dir=$root/build/fce
top_given=""
signoff_out=""
design=$root/design.json
cluster_views=$root/build/fce_cluster/abstract
expect=""
arguments=()
unread=()
while [ $# -gt 0 ]; do
    case $1 in
        --top-dir | --signoff-out | --design | --cluster-views | --expect-cells)
            [ $# -ge 2 ] && [ -n "$2" ] || fail "$1 needs a value; $usage"
            case $1 in
                --top-dir) top_dir=$(absolute "$2"); top_given=1 ;;
                --signoff-out) signoff_out=$(absolute "$2") ;;
                --design) design=$(absolute "$2") ;;
                --cluster-views) cluster_views=$(absolute "$2") ;;
                --expect-cells) expect=$2 ;;
            esac
            case " $reads --expect-cells " in
                *" $1 "*) ;;
                *) unread+=("$1 $2") ;;
            esac
            shift 2
            ;;
        -*)
            fail "unknown option '$1'; $usage"
            ;;
        *)
            arguments+=("$1")
            shift
            ;;
    esac
done

# The top's sign-off folder is named after its layout folder unless it is given. Both given
# must name the same top, so that one run never mixes the products of two.
signoff_base=$(absolute "${SIGNOFF_OUT:-$root/build/signoff}")
if [ -z "$signoff_out" ]; then
    signoff_out=$signoff_base/$(basename "$top_dir")
elif [ -n "$top_given" ] && [ "$(basename "$signoff_out")" != "$(basename "$top_dir")" ]; then
    fail "--top-dir $(shown "$top_dir") and --signoff-out $(shown "$signoff_out") name different tops"
fi
cluster_out=$signoff_base/fce_cluster

for option in "${unread[@]}"; do
    echo "$name: not read by this check: ${option%% *} $(shown "${option#* }")"
done
