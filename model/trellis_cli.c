#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <ctype.h>

#include "trellis_model.h"

/* HEX FILE READER */

static uint64_t *read_hex_file(const char *path, size_t *count)
{
    FILE *file = fopen(path, "r");
    char line[1024];
    uint64_t *word = NULL;
    size_t used = 0, size = 0;
    unsigned line_number = 0;

    if (!file) {
        perror(path);
        exit(2);
    }
    while (fgets(line, sizeof line, file)) {
        char *cursor = line;
        char *comment = strstr(line, "//");

        line_number++;
        if (comment)
            *comment = 0;
        for (;;) {
            uint64_t value = 0;
            int digits = 0;

            while (isspace((unsigned char)*cursor))
                cursor++;
            if (!*cursor)
                break;
            for (; *cursor && !isspace((unsigned char)*cursor); cursor++) {
                if (*cursor == '_')
                    continue;
                if (!isxdigit((unsigned char)*cursor) || digits == 16) {
                    fprintf(stderr, "%s:%u: bad hex word\n", path, line_number);
                    exit(2);
                }
                value = value << 4 | (uint64_t)(isdigit((unsigned char)*cursor) ? *cursor - '0' : (tolower((unsigned char)*cursor) - 'a' + 10));
                digits++;
            }
            if (used == size) {
                size = size ? 2 * size : 1024;
                word = realloc(word, size * sizeof *word);
                if (!word) {
                    perror("realloc");
                    exit(2);
                }
            }
            word[used++] = value;
        }
    }
    fclose(file);
    *count = used;
    return word;
}

static void read_probabilities(const char *path, tm_probs prob)
{
    size_t count, index = 0;
    uint64_t *word = read_hex_file(path, &count);
    unsigned plane, band, context, node;

    if (count != TM_PROBS) {
        fprintf(stderr, "%s: %zu probabilities, expected %d\n", path, count, TM_PROBS);
        exit(2);
    }
    for (plane = 0; plane < TM_PLANES; plane++)
        for (band = 0; band < TM_BANDS; band++)
            for (context = 0; context < TM_CONTEXTS; context++)
                for (node = 0; node < TM_NODES; node++) {
                    if (word[index] > 0xff) {
                        fprintf(stderr, "%s: probability %zu above 8 bits\n", path, index);
                        exit(2);
                    }
                    prob[plane][band][context][node] = (uint8_t)word[index++];
                }
    free(word);
}

static uint64_t *read_groups(const char *path, uint64_t *groups)
{
    size_t count;
    uint64_t *word = read_hex_file(path, &count);

    if (count == 0 || count - 1 != word[0] * TM_BEATS) {
        fprintf(stderr, "%s: %zu words do not match a count of %llu groups\n", path, count,
                count ? (unsigned long long)word[0] : 0ull);
        exit(2);
    }
    *groups = word[0];
    return word;
}

static void usage(void)
{
    fprintf(stderr,
            "usage: trellis_model PROB_FILE GROUP_FILE\n"
            "       trellis_model --records PROB_FILE GROUP_FILE\n"
            "       trellis_model --rate-rows PROB_FILE\n");
    exit(2);
}

int main(int argc, char **argv)
{
    static tm_probs prob;
    static tm_rates rate;
    uint64_t *word, groups, group_index;
    int records = 0;

    if (argc == 3 && strcmp(argv[1], "--rate-rows") == 0) {
        unsigned plane, band;
        char hex[TM_ROW_HEX + 1];

        read_probabilities(argv[2], prob);
        tm_build_rates(prob, rate);
        for (plane = 0; plane < TM_PLANES; plane++)
            for (band = 0; band < TM_BANDS; band++) {
                tm_rate_row_hex(rate, plane, band, hex);
                printf("%s\n", hex);
            }
        return 0;
    }

    if (argc == 4 && strcmp(argv[1], "--records") == 0) {
        records = 1;
        argv++;
    } else if (argc != 3) {
        usage();
    }

    read_probabilities(argv[1], prob);
    tm_build_rates(prob, rate);
    word = read_groups(argv[2], &groups);

    if (!records)
        printf("%016llx\n", (unsigned long long)groups);
    for (group_index = 0; group_index < groups; group_index++) {
        struct tm_group group;
        struct tm_group_result result;
        unsigned beat, lane;
        int position;

        memcpy(group.beat, &word[1 + group_index * TM_BEATS], sizeof group.beat);
        tm_group(rate, &group, &result);

        if (records) {
            /* Survivor rows from position 15 down, lane k in bits [16k+15:16k] */
            for (position = TM_POSITIONS - 1; position >= 0; position--) {
                uint64_t row = 0;
                for (lane = 0; lane < TM_LANES; lane++)
                    row |= (uint64_t)result.block[lane].record[position] << (16 * lane);
                printf("%016llx\n", (unsigned long long)row);
            }
        } else {
            for (beat = 0; beat < TM_BEATS; beat++)
                printf("%016llx\n", (unsigned long long)result.beat[beat]);
        }
    }
    free(word);
    return 0;
}
